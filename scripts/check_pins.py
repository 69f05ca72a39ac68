#!/usr/bin/env python3
"""Pin sides and order: tuple ports on the south edge in the scan engine's order, the rest on their edge.
The committed pin table (doc/pins/LEVEL.csv) must hold the same pins on the same edges, in that order."""
import argparse
import os
from types import SimpleNamespace

from layout_db import bus_base, bus_index, fail, load, passed, run

CHECK = "check_pins"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE_COLUMNS = "pin,edge,index,layer,x_um,y_um"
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


def south_order(level, layout):
    if level == "subiaco_rp":
        return top_south_order(layout)
    south = []
    for base in LANE_SOUTH:
        south += bits(layout, base)
    return south


def table_problems(level, path, edges):
    """The table's pins and edges against the DEF's, and its south edge against the scan engine's order"""
    with open(path) as table:
        lines = table.read().splitlines()
    if len(lines) < 3 or lines[1] != TABLE_COLUMNS:
        raise ValueError("%s is not a pin table" % path)
    rows = [line.split(",") for line in lines[2:]]
    listed = {row[0]: row[1] for row in rows}
    problems = []
    if set(listed) != set(edges):
        extra = sorted(set(listed) - set(edges))[:3]
        missing = sorted(set(edges) - set(listed))[:3]
        problems.append("table %s lists other pins than the DEF: extra %s, missing %s" % (path, extra, missing))
    moved = sorted(name for name in set(listed) & set(edges) if listed[name] != edges[name])
    if moved:
        problems.append("table %s puts %d pins on another edge, first %s" % (path, len(moved), moved[0]))
    actual = [row[0] for row in sorted((row for row in rows if row[1] == "south"), key=lambda row: int(row[2]))]
    wanted = south_order(level, SimpleNamespace(pins=dict.fromkeys(listed)))
    if actual != wanted:
        first = next(i for i, (a, b) in enumerate(zip(actual + [""], wanted + [""])) if a != b)
        problems.append("table %s out of order on the south edge at position %d: %s where %s belongs"
                        % (path, first, (actual + ["(end)"])[first], (wanted + ["(end)"])[first]))
    return problems


def check(level, def_path, table_path):
    settings, layout = load(level, def_path)
    plain = {name.replace("\\", ""): pin for name, pin in layout.pins.items()}
    supplies = {name for name, pin in plain.items() if name in ("VDD", "VSS")}
    signals = {name: pin for name, pin in plain.items() if name not in supplies}
    problems = []

    south = south_order(level, layout)
    other_edge = "north" if level == "rp_lane" else "west"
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

    problems += table_problems(level, table_path, {name: layout.pin_edge(pin) for name, pin in signals.items()})

    if problems:
        fail(CHECK, "%s: %d problems; %s" % (level, len(problems), "; ".join(problems[:8])))
    passed(CHECK, "%s: %d tuple pins in order on the south edge, %d others on the %s edge, as %s lists them"
           % (level, len(south), len(signals) - len(south), other_edge, os.path.relpath(table_path, ROOT)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("def_path")
    parser.add_argument("--table", help="pin table (default: doc/pins/LEVEL.csv)")
    args = parser.parse_args()
    table = args.table or os.path.join(ROOT, "doc", "pins", args.level + ".csv")
    run(CHECK, lambda: check(args.level, args.def_path, table))


if __name__ == "__main__":
    main()
