#!/usr/bin/env python3
"""Utilization of the lane's core: the starting value on the floorplan, and its growth by placement."""
import argparse

from layout_db import fail, load, passed, run

CHECK = "check_utilization"
START_TOLERANCE_PCT = 1.0


def check(level, stage, def_path):
    settings, layout = load(level, def_path)
    x1, y1, x2, y2 = settings.numbers("CORE_AREA")
    core = (x2 - x1) * (y2 - y1)
    cells = macros = physical = 0.0
    for component in layout.components.values():
        master = layout.masters[component.master]
        area = master.width * master.height
        if layout.is_macro(component):
            macros += area
        elif layout.is_physical(component):
            physical += area
        else:
            cells += area
    utilization = 100.0 * (cells + macros) / core
    with_taps = 100.0 * (cells + macros + physical) / core
    figures = ("%s %s: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.2f%% (%.2f%% with taps)"
               % (level, stage, cells, macros, core, utilization, with_taps))

    if level == "rp_lane":
        target = settings.number("LANE_UTILIZATION")
        if stage == "floorplan" and abs(utilization - target) > START_TOLERANCE_PCT:
            fail(CHECK, "%s; the start must be %.0f%% within %.1f points" % (figures, target, START_TOLERANCE_PCT))
        ceiling = settings.number("LANE_PLACED_UTILIZATION_MAX")
        if stage == "placed" and utilization > ceiling:
            fail(CHECK, "%s; placement may reach %.0f%%" % (figures, ceiling))
    passed(CHECK, figures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("stage", choices=["floorplan", "placed"])
    parser.add_argument("def_path")
    args = parser.parse_args()
    run(CHECK, lambda: check(args.level, args.stage, args.def_path))


if __name__ == "__main__":
    main()
