#!/usr/bin/env python3
"""Keep-outs: no cell in a macro's halo, macros inside the core and apart, a sparse middle in the top's south band."""
import argparse

from layout_db import fail, load, passed, run

CHECK = "check_keepouts"
EPSILON = 1e-3


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > EPSILON and height > EPSILON else 0.0


def check(level, def_path):
    settings, layout = load(level, def_path)
    halo_x = settings.number("MACRO_ROWS_HALO_X")
    halo_y = settings.number("MACRO_ROWS_HALO_Y")
    core = settings.numbers("CORE_AREA")
    problems = []

    macros = [(layout.box(c), c.name) for c in layout.components.values() if layout.is_macro(c)]
    if not macros:
        fail(CHECK, "%s has no macro" % level)
    for box, name in macros:
        if box[0] < core[0] - EPSILON or box[1] < core[1] - EPSILON or box[2] > core[2] + EPSILON or box[3] > core[3] + EPSILON:
            problems.append("%s outside the core" % name)
    for i, (box, name) in enumerate(macros):
        for other, other_name in macros[i + 1:]:
            if overlap_area(box, other):
                problems.append("%s overlaps %s" % (name, other_name))

    halos = [((b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y), name) for b, name in macros]
    intruders = []
    for component in layout.components.values():
        if layout.is_macro(component):
            continue
        box = layout.box(component)
        for halo, name in halos:
            if overlap_area(box, halo):
                intruders.append("%s in the halo of %s" % (component.name, name))
                break
    if intruders:
        problems.append("%d cells in macro halos, such as %s" % (len(intruders), intruders[:3]))

    figures = "%d macros with %.2f x %.2f um halos clear" % (len(macros), halo_x, halo_y)
    if level == "subiaco_rp":
        span = settings.number("TOP_SOUTH_MIDDLE_SPAN")
        limit = settings.number("TOP_SOUTH_MIDDLE_DENSITY")
        die_width = layout.die[2] - layout.die[0]
        band_top = min(box[1] for box, _ in macros)
        middle = (die_width * (1 - span) / 2, core[1], die_width * (1 + span) / 2, band_top)
        used = sum(overlap_area(layout.box(c), middle) for c in layout.components.values()
                   if not layout.is_macro(c) and not layout.is_physical(c))
        density = 100.0 * used / ((middle[2] - middle[0]) * (middle[3] - middle[1]))
        if density > limit:
            problems.append("the middle of the south band is %.1f%% full, above %.0f%%" % (density, limit))
        figures += ", middle of the south band %.1f%% full (at most %.0f%%)" % (density, limit)

    if problems:
        fail(CHECK, "%s: %s" % (level, "; ".join(problems)))
    passed(CHECK, "%s: %s" % (level, figures))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("def_path")
    args = parser.parse_args()
    run(CHECK, lambda: check(args.level, args.def_path))


if __name__ == "__main__":
    main()
