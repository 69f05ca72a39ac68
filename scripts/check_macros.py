#!/usr/bin/env python3
"""Macro orientation: every SRAM's pins face the logic, every lane's tuple pins face the south band."""
import argparse

from layout_db import fail, load, passed, run

CHECK = "check_macros"


def signal_pins(master, prefixes=None):
    names = [name for name, pin in master.pins.items() if pin["use"] not in ("POWER", "GROUND")]
    if prefixes:
        names = [name for name in names if name.startswith(prefixes)]
    return names


def check(level, def_path):
    settings, layout = load(level, def_path)
    core = settings.numbers("CORE_AREA")
    middle = (core[0] + core[2]) / 2
    problems = []
    count = 0
    for component in sorted(layout.components.values(), key=lambda c: c.name):
        if not layout.is_macro(component):
            continue
        count += 1
        master = layout.masters[component.master]
        box = layout.box(component)
        if master.name == "rp_lane":
            # The lane's tuple pins must face the south band, and the rest the north band.
            south = layout.pin_side(component, signal_pins(master, ("in_", "out_")))
            north = layout.pin_side(component, signal_pins(master, ("cfg_", "reb_", "sts_")))
            if (south, north) != ("south", "north"):
                problems.append("%s (%s) has its tuple pins %s and its control pins %s"
                                % (component.name, component.orient, south, north))
        else:
            # An SRAM in the west half faces east, one in the east half faces west.
            wanted = "east" if (box[0] + box[2]) / 2 < middle else "west"
            side = layout.pin_side(component, signal_pins(master))
            if side != wanted:
                problems.append("%s (%s) faces %s, not %s" % (component.name, component.orient, side, wanted))
    if count == 0:
        fail(CHECK, "%s has no macro" % level)
    if problems:
        fail(CHECK, "%s: %s" % (level, "; ".join(problems)))
    passed(CHECK, "%s: %d macros face the logic" % (level, count))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("def_path")
    args = parser.parse_args()
    run(CHECK, lambda: check(args.level, args.def_path))


if __name__ == "__main__":
    main()
