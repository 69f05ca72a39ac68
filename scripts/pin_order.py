#!/usr/bin/env python3
"""Pin table of one level from its DEF: every signal pin with its edge, place along the edge, layer
and centre in um. --check fails where a committed table differs from the DEF."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

from checkout import checkout as checkout_stamp
from layout_db import ORIENT

ROOT = Path(os.path.abspath(__file__)).parent.parent
COLUMNS = "pin,edge,index,layer,x_um,y_um"
EDGES = ("south", "east", "north", "west")


def pins(text):
    """(name, layer, x, y) of each signal pin, and the die box, in um"""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, re.S | re.M)
    if not (units and die and section):
        raise ValueError("no UNITS, DIEAREA or PINS section")
    dbu = float(units.group(1))
    found = []
    statements = [s.split() for s in section.group(2).split(";") if s.split() and s.split()[0] == "-"]
    if len(statements) != int(section.group(1)):
        raise ValueError(f"PINS declares {section.group(1)} and lists {len(statements)}")
    for words in statements:
        name = words[1].replace("\\", "")
        if "USE" in words and words[words.index("USE") + 1] in ("POWER", "GROUND"):
            continue
        if "LAYER" not in words or not ({"PLACED", "FIXED"} & set(words)):
            raise ValueError(f"pin {name} has no placed shape")
        at = words.index("LAYER")
        layer = words[at + 1]
        x1, y1, x2, y2 = (int(word) for word in words[at + 2:at + 10] if re.fullmatch(r"-?\d+", word))
        at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
        x, y, orient = int(words[at + 2]), int(words[at + 3]), words[at + 5]
        dx, dy = ORIENT[orient]((x1 + x2) / 2, (y1 + y2) / 2)
        found.append((name, layer, (x + dx) / dbu, (y + dy) / dbu))
    return found, tuple(int(value) / dbu for value in die.groups())


def edge(x, y, die, tolerance=0.5):
    left, bottom, right, top = die
    for name, distance in (("south", y - bottom), ("north", top - y), ("west", x - left), ("east", right - x)):
        if distance <= tolerance:
            return name
    return "inside"


def table(def_path):
    found, die = pins(Path(def_path).read_text())
    rows = {name: [] for name in EDGES + ("inside",)}
    for name, layer, x, y in found:
        rows[edge(x, y, die)].append((name, layer, x, y))
    lines = [COLUMNS]
    for side in EDGES + ("inside",):
        along = 1 if side in ("east", "west") else 0
        ordered = sorted(rows[side], key=lambda row: (row[2 + along], row[0]))
        for index, (name, layer, x, y) in enumerate(ordered):
            lines.append(f"{name},{side},{index},{layer},{x:.3f},{y:.3f}")
    if len(lines) == 1:
        raise ValueError("no signal pin")
    return lines


def header(def_path):
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()[:16]
    checkout = checkout_stamp()
    shown = os.path.relpath(os.path.abspath(def_path), ROOT)
    shown = def_path if shown.startswith("..") else shown
    return f"# Written by scripts/pin_order.py from {shown} (sha256 {digest}), checkout {checkout}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path")
    parser.add_argument("--output", required=True, help="the table, written or, with --check, compared")
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    try:
        lines = table(arguments.def_path)
        if arguments.check:
            committed = Path(arguments.output).read_text().splitlines()[1:]
            if committed != lines:
                length = max(len(committed), len(lines))
                committed += ["(end)"] * (length - len(committed))
                lines += ["(end)"] * (length - len(lines))
                first = next(i for i in range(length) if committed[i] != lines[i])
                print(f"pin_order: FAIL {arguments.output} differs from {arguments.def_path} at line {first + 2}: "
                      f"{committed[first]} where the DEF gives {lines[first]}")
                return 1
            print(f"pin_order: PASS {arguments.output} holds the {len(lines) - 1} signal pins of {arguments.def_path}")
            return 0
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text("\n".join([header(arguments.def_path)] + lines) + "\n")
    except (OSError, ValueError, KeyError, IndexError, subprocess.CalledProcessError) as error:
        print(f"pin_order: FAIL cannot run: {error}")
        return 1
    print(f"pin_order: {len(lines) - 1} signal pins of {arguments.def_path} written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
