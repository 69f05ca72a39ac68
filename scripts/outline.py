#!/usr/bin/env python3
"""Outline of the lane and of the top, derived from the netlist and the lane's abstract."""
import argparse
import glob
import math
import os
import re
import sys

from flow_settings import SettingsError, level_settings

SCAN_TWIN = [("DFFHQN", "SDFH"), ("DFFLQN", "SDFL"), ("DFFHQ", "SDFH"), ("DFFLQ", "SDFL")]
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Lane x positions and widths stay on a multiple of both the site width and the M5 pitch, so that
# the lane's pins land on the top's tracks.
X_GRID = 0.432
Y_GRID = 0.54


def fail(message):
    print("outline: " + message, file=sys.stderr)
    sys.exit(1)


SETTINGS = {}


def setting(name):
    try:
        return SETTINGS["flow"].number(name)
    except SettingsError as error:
        fail(str(error))


def snap_up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def snap_down(value, grid):
    return math.floor(round(value / grid, 6)) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    sizes.setdefault(macro + "/class", words[1])
    return sizes


def netlist_masters(path, known):
    text = open(path).read()
    counts = {}
    for master in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if master in known:
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        fail("no known cell in %s" % path)
    return counts


def scan_twin(master, sizes):
    for plain, scan in SCAN_TWIN:
        if master.startswith(plain):
            twin = scan + master[len(plain):]
            if twin not in sizes:
                fail("no scan twin %s for %s" % (twin, master))
            return twin
    return master


def lane_outline(netlist):
    lefs = glob.glob(os.path.join(SETTINGS["flow"].get("PLATFORM_DIR", ""), "lef", "*.lef"))
    if not lefs:
        fail("no LEF under PLATFORM_DIR")
    sizes = read_lef_sizes(lefs)
    known = {name for name in sizes if "/" not in name}
    counts = netlist_masters(netlist, known)

    cell_area = 0.0
    macro_area = 0.0
    for master, count in counts.items():
        width, height = sizes[scan_twin(master, sizes)]
        if sizes.get(master + "/class") == "BLOCK":
            macro_area += count * width * height
        else:
            cell_area += count * width * height

    # The core holds cells and macros at the starting utilization. Its height is chosen so that eight
    # lanes with the top's channels, margins and bands make a 2:1 die, but never below what the macro
    # columns need.
    core_area = (cell_area + macro_area) / (setting("LANE_UTILIZATION") / 100.0)
    margin = setting("LANE_MARGIN")
    lanes = setting("LANE_COUNT")
    fixed_width = (lanes - 1) * setting("TOP_CHANNEL") + 2 * setting("TOP_SIDE_MARGIN")
    bands = setting("TOP_SOUTH_BAND") + setting("TOP_NORTH_BAND")

    best = None
    height = setting("LANE_MIN_CORE_HEIGHT")
    while height < 600.0:
        core_width = core_area / height
        die_width = core_width + 2 * margin
        die_height = height + 2 * margin
        aspect = (lanes * die_width + fixed_width) / (die_height + bands)
        if best is None or abs(aspect - 2.0) < abs(best[2] - 2.0):
            best = (core_width, height, aspect)
        height += ROW_HEIGHT * 2

    core_width, core_height, _ = best
    die_width = round((core_width + 2 * margin) / X_GRID) * X_GRID
    die_height = snap_up(core_height + 2 * margin, Y_GRID)
    core = (margin, margin, die_width - margin, die_height - margin)
    used = (core[2] - core[0]) * (core[3] - core[1])
    print("# Lane outline from %s" % netlist)
    print("# cells %.1f um2 (flip-flops as scan flip-flops), macros %.1f um2, utilization %.1f%%"
          % (cell_area, macro_area, 100.0 * (cell_area + macro_area) / used))
    print("export DIE_AREA = 0 0 %.3f %.3f" % (die_width, die_height))
    print("export CORE_AREA = %.3f %.3f %.3f %.3f" % core)


def top_outline(lane_lef):
    sizes = read_lef_sizes([lane_lef])
    if "rp_lane" not in sizes:
        fail("no rp_lane in %s" % lane_lef)
    lane_width, lane_height = sizes["rp_lane"]
    lanes = int(setting("LANE_COUNT"))
    channel = setting("TOP_CHANNEL")
    south = setting("TOP_SOUTH_BAND")
    north = setting("TOP_NORTH_BAND")
    side = setting("TOP_SIDE_MARGIN")
    core_margin = setting("TOP_CORE_MARGIN")

    # The die is 2:1. When the lane row is the wider need, the north band grows; when the bands and
    # the lane's height are, the die widens and the lane row stays in its middle.
    row_width = lanes * lane_width + (lanes - 1) * channel
    die_height = snap_up(max(south + lane_height + north, (row_width + 2 * side) / 2.0), Y_GRID)
    die_width = 2.0 * die_height
    north = die_height - south - lane_height
    west = snap_down((die_width - row_width) / 2.0, X_GRID)
    print("# Top outline from %s (lane %.3f x %.3f)" % (lane_lef, lane_width, lane_height))
    print("# north band %.2f um, west margin %.3f um, aspect %.4f" % (north, west, die_width / die_height))
    print("export DIE_AREA = 0 0 %.3f %.3f" % (die_width, die_height))
    print("export CORE_AREA = %.3f %.3f %.3f %.3f"
          % (core_margin, core_margin + setting("TOP_SOUTH_ROWS_CLEAR"), die_width - core_margin,
             die_height - core_margin))
    print("export TOP_LANE_ORIGIN = %.3f %.3f" % (west, snap_up(south, Y_GRID)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["rp_lane", "subiaco_rp"])
    parser.add_argument("source", help="lane: synthesized netlist; top: the lane's LEF")
    args = parser.parse_args()
    if not os.path.isfile(args.source):
        fail("no file %s" % args.source)
    try:
        SETTINGS["flow"] = level_settings(args.level)
    except SettingsError as error:
        fail(str(error))
    if args.level == "rp_lane":
        lane_outline(args.source)
    else:
        top_outline(args.source)


if __name__ == "__main__":
    main()
