#!/usr/bin/env python3
"""Pin sides and order: tuple ports on the south edge in the scan engine's order, the rest on their edge."""
import argparse

from layout_db import bus_base, bus_index, fail, load, passed, run

CHECK = "check_pins"
LANE_SOUTH = ["in_key", "in_rid", "in_valid", "in_ready", "out_key", "out_rid", "out_part", "out_valid", "out_ready"]
TOP_TUPLE = ("tin_", "tout_")


def bits(layout, base):
    names = [name for name in layout.pins if bus_base(name) == base]
    return sorted(names, key=bus_index)


def top_south_order(layout):
    """Byte k of every lane together, in lane order, bit 0 first; key bytes before row-ID bytes."""
    lanes = len(bits(layout, "tin_valid"))
    if lanes == 0:
        raise KeyError("tin_valid")
    order = []
    for side in ("tin", "tout"):
        for bus in (side + "_key", side + "_rid"):
            for byte in range(8):
                for lane in range(lanes):
                    order += ["%s[%d]" % (bus, 64 * lane + 8 * byte + bit) for bit in range(8)]
        if side == "tin":
            order += bits(layout, "tin_valid") + bits(layout, "tin_ready")
        else:
            order += bits(layout, "tout_part") + bits(layout, "tout_valid") + bits(layout, "tout_ready")
    return order


def check(level, def_path):
    settings, layout = load(level, def_path)
    plain = {name.replace("\\", ""): pin for name, pin in layout.pins.items()}
    supplies = {name for name, pin in plain.items() if name in ("VDD", "VSS")}
    signals = {name: pin for name, pin in plain.items() if name not in supplies}
    problems = []

    if level == "rp_lane":
        south = []
        for base in LANE_SOUTH:
            south += bits(layout, base)
        other_edge = "north"
    else:
        south = top_south_order(layout)
        other_edge = "west"
    missing = [name for name in south if name not in signals]
    if missing:
        problems.append("tuple ports missing: %s" % missing[:5])

    for name, pin in sorted(signals.items()):
        edge = layout.pin_edge(pin)
        wanted = "south" if name in south or name.startswith(TOP_TUPLE) else other_edge
        if edge != wanted:
            problems.append("%s on the %s edge, not %s" % (name, edge, wanted))

    placed = sorted((signals[name].box[0], name) for name in south if name in signals and signals[name].box)
    actual = [name for _, name in placed]
    if actual != [name for name in south if name in signals]:
        first = next(i for i, (a, b) in enumerate(zip(actual, south)) if a != b)
        problems.append("south edge out of order at position %d: %s where %s belongs" % (first, actual[first], south[first]))

    if problems:
        fail(CHECK, "%s: %d problems; %s" % (level, len(problems), "; ".join(problems[:8])))
    passed(CHECK, "%s: %d tuple pins in order on the south edge, %d others on the %s edge"
           % (level, len(south), len(signals) - len(south), other_edge))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("def_path")
    args = parser.parse_args()
    run(CHECK, lambda: check(args.level, args.def_path))


if __name__ == "__main__":
    main()
