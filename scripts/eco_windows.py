#!/usr/bin/env python3
"""Deck-check windows of the lane's layout change: which windows the change touches, and which of
them the seeded drc draws of sign-off have covered.

eco_windows.py START.def FINAL.def --lef L1 [L2 ...] --draw SEED=RUN_FOLDER [...] [--out FILE]

The lane is split into 6 x 20 windows (Subiaco-RP specification, Deck check of the patch). A
window is touched where a cell was added, removed or moved, or where a net's wiring differs,
in either DEF. A draw covered a window where one of its window*.gds clips is centred on it. Fails
unless every touched window is covered, or when a DEF, LEF or draw can't be read.
"""

import argparse
import glob
import os
import re
import sys

COLUMNS, ROWS = 6, 20


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        raise SystemExit("eco_windows: no cell size in the LEFs")
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    comps = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_windows: no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|LOCKED|COVER) \( (\S+) (\S+) \) (\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            comps[name] = (master, float(x) / units, float(y) / units, orient)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not section:
        raise SystemExit(f"eco_windows: no NETS in {path}")
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if match:
            nets[match.group(1)] = entry
    return die, comps, nets, units


def wiring_boxes(entry, units):
    """Boxes of each routed segment and via of one net's DEF text."""
    boxes = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
        last = None
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", path):
            x = last[0] if x == "*" and last else float(x) / units
            y = last[1] if y == "*" and last else float(y) / units
            point = (x, y)
            if last:
                boxes.append((min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            else:
                boxes.append((x, y, x, y))
            last = point
    return boxes


def windows_of(box, die):
    width, height = (die[2] - die[0]) / COLUMNS, (die[3] - die[1]) / ROWS
    x0, y0, x1, y1 = box
    cols = range(max(0, int((x0 - die[0]) // width)), min(COLUMNS - 1, int((x1 - die[0]) // width)) + 1)
    rows = range(max(0, int((y0 - die[1]) // height)), min(ROWS - 1, int((y1 - die[1]) // height)) + 1)
    return {(c, r) for c in cols for r in rows}


def touched(start, final, sizes):
    die, old_comps, old_nets, units = read_def(start)
    _, new_comps, new_nets, _ = read_def(final)
    found, cells, nets = set(), 0, 0
    for name in set(old_comps) | set(new_comps):
        old, new = old_comps.get(name), new_comps.get(name)
        if old == new:
            continue
        cells += 1
        for place in (old, new):
            if place:
                master, x, y, _ = place
                if master not in sizes:
                    raise SystemExit(f"eco_windows: no size for {master}")
                w, h = sizes[master]
                found |= windows_of((x, y, x + w, y + h), die)
    for name in set(old_nets) | set(new_nets):
        old, new = old_nets.get(name, ""), new_nets.get(name, "")
        if old == new:
            continue
        nets += 1
        for box in wiring_boxes(old, units) + wiring_boxes(new, units):
            found |= windows_of(box, die)
    return die, found, cells, nets


def covered(folder, die):
    import klayout.db as kdb
    clips = sorted(glob.glob(os.path.join(folder, "drc", "window*.gds")))
    if not clips:
        raise SystemExit(f"eco_windows: no window clips in {folder}/drc")
    width, height = (die[2] - die[0]) / COLUMNS, (die[3] - die[1]) / ROWS
    found = set()
    for clip in clips:
        layout = kdb.Layout()
        layout.read(clip)
        cell = layout.top_cell()
        # Each axis: the overlap of the layers that reach across most of a window there, leaving
        # out a layer that spans the die (the outline)
        spans = {"x": None, "y": None}
        for index in layout.layer_indexes():
            box = cell.dbbox_per_layer(index)
            if box.empty() or (box.width() >= die[2] - die[0] - 1e-3 and box.height() >= die[3] - die[1] - 1e-3):
                continue
            for axis, low, high, size in (("x", box.left, box.right, width), ("y", box.bottom, box.top, height)):
                if high - low >= 0.8 * size:
                    old = spans[axis]
                    spans[axis] = (low, high) if old is None else (max(old[0], low), min(old[1], high))
        if None in spans.values() or any(span[1] <= span[0] for span in spans.values()):
            raise SystemExit(f"eco_windows: no window found in {clip}")
        x = sum(spans["x"]) / 2
        y = sum(spans["y"]) / 2
        found |= windows_of((x, y, x, y), die)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--draw", nargs="*", default=[], help="SEED=RUN_FOLDER")
    parser.add_argument("--out")
    args = parser.parse_args()
    die, changed, cells, nets = touched(args.start, args.final, lef_sizes(args.lef))
    lines = [f"change: {cells} cells and {nets} nets differ; windows touched ({len(changed)}): "
             + " ".join(f"({c},{r})" for c, r in sorted(changed))]
    seen = set()
    for draw in args.draw:
        seed, folder = draw.split("=", 1)
        windows = covered(folder, die)
        hit = sorted(windows & changed)
        seen |= windows
        lines.append(f"seed {seed}: {len(windows)} windows, {len(hit)} touched: "
                     + " ".join(f"({c},{r})" for c, r in hit))
    missing = sorted(changed - seen)
    verdict = "PASS" if not missing else "FAIL"
    lines.append(f"windows touched and not covered ({len(missing)}): " + " ".join(f"({c},{r})" for c, r in missing))
    lines.append(f"ECO WINDOWS {verdict}")
    text = "\n".join(lines) + "\n"
    if args.out:
        open(args.out, "w").write(text)
    sys.stdout.write(text)
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
