#!/usr/bin/env python3
"""Lane row of the top: lanes west to east in lane order, plain channels of at most 12 um between them."""
import argparse
import re

from layout_db import LayoutError, fail, load, passed, run

CHECK = "check_channels"
CHANNEL_MAX_UM = 12.0


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check(def_path):
    settings, layout = load("subiaco_rp", def_path)
    lanes = []
    for component in layout.components.values():
        if component.master == "rp_lane":
            match = re.search(r"\[(\d+)\\?\]", component.name)
            if not match:
                raise LayoutError("no lane index in %s" % component.name)
            lanes.append((layout.box(component), int(match.group(1)), component))
    if len(lanes) != int(settings.number("LANE_COUNT")):
        fail(CHECK, "%d lanes placed, %d expected" % (len(lanes), settings.number("LANE_COUNT")))

    problems = []
    lanes.sort(key=lambda lane: lane[0][0])
    order = [index for _, index, _ in lanes]
    if order != sorted(order):
        problems.append("lanes west to east are %s" % order)
    if len({round(box[1], 3) for box, _, _ in lanes}) != 1:
        problems.append("lanes not in one row")

    channels = []
    for (west, _, _), (east, _, _) in zip(lanes, lanes[1:]):
        width = east[0] - west[2]
        if width <= 0 or width > CHANNEL_MAX_UM:
            problems.append("channel of %.3f um between x %.3f and %.3f" % (width, west[2], east[0]))
        channels.append((west[2], max(west[1], east[1]), east[0], min(west[3], east[3])))

    crowded = []
    for component in layout.components.values():
        if layout.is_macro(component):
            continue
        box = layout.box(component)
        if any(overlaps(box, channel) for channel in channels):
            crowded.append(component.name)
    if crowded:
        problems.append("%d cells in channels, such as %s" % (len(crowded), crowded[:3]))

    if problems:
        fail(CHECK, "; ".join(problems))
    widths = sorted(round(c[2] - c[0], 3) for c in channels)
    passed(CHECK, "%d lanes in order, channels %.3f to %.3f um wide, no cell in them"
           % (len(lanes), widths[0], widths[-1]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    args = parser.parse_args()
    run(CHECK, lambda: check(args.def_path))


if __name__ == "__main__":
    main()
