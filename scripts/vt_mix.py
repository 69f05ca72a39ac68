#!/usr/bin/env python3
"""Vt mix of one level: RVT and LVT cell counts and area shares from a netlist or DEF. In a DEF the
clock tree and the hold buffers are told apart by the names that the flow gives them."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_no_slvt import Unparsed, read_text, verilog_cells  # noqa: E402
from checkout import checkout as checkout_stamp  # noqa: E402

ROOT = Path(os.path.abspath(__file__)).parent.parent
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEFAULT_LEFS = "build/platform/asap7_rvt_lvt/lef"

# Clock tree: the tree builder's buffers and loads, the macro clock feeds and clock delay chains of
# flow/cts.tcl, and the skew buffers of the top's repair on the routed database
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload)|_clock_buffer_\d+$|_delay_buffer_\d+$|_skew_buffer\d*$")
HOLD = re.compile(r"^hold\d+$")
GROUPS = ("logic", "clock tree", "hold buffers")


def lef_areas(paths):
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                              read_text(path), flags=re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def def_instances(text):
    """(instance, cell) of every component"""
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise Unparsed("no COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M)
    if len(found) != int(section.group(1)):
        raise Unparsed(f"COMPONENTS declares {section.group(1)} and lists {len(found)}")
    return [(name.replace("\\", ""), cell) for name, cell in found]


def group(instance):
    if instance is None:
        return "logic"
    if CLOCK_TREE.search(instance):
        return "clock tree"
    return "hold buffers" if HOLD.match(instance) else "logic"


def mix(instances, areas):
    """{group: {flavour: [cells, area]}} with the physical-only cells as one more group, and the
    cells without a Vt (macros, blocks) by name"""
    rows = {name: {flavour: [0, 0.0] for flavour in FLAVOURS.values()} for name in GROUPS + ("physical",)}
    others = {}
    for instance, cell in instances:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            others[cell] = others.get(cell, 0) + 1
            continue
        if cell not in areas:
            raise Unparsed(f"no LEF size for {cell}")
        row = rows["physical" if PHYSICAL.match(cell) else group(instance)][FLAVOURS[match.group(1)]]
        row[0] += 1
        row[1] += areas[cell]
    return rows, others


def table(title, rows, column, unit):
    lines = [title, "", f"{'Group':<14}{'RVT':>12}{'LVT':>12}{'SLVT':>8}{'total':>12}{'RVT %':>8}{'LVT %':>8}"]
    for name, flavours in rows.items():
        values = [flavours[flavour][column] for flavour in FLAVOURS.values()]
        total = sum(values)
        shares = [100.0 * value / total if total else 0.0 for value in values[:2]]
        cells = [f"{value:>12{unit}}" for value in values[:2]] + [f"{values[2]:>8{unit}}", f"{total:>12{unit}}"]
        lines.append(f"{name:<14}" + "".join(cells) + "".join(f"{share:>7.1f}%" for share in shares))
    return lines


def report(level, instances, areas, named):
    rows, others = mix(instances, areas)
    functional = {name: rows[name] for name in GROUPS}
    functional["all"] = {flavour: [sum(rows[name][flavour][i] for name in GROUPS) for i in (0, 1)]
                         for flavour in FLAVOURS.values()}
    lines = [f"Vt mix of {level}", ""]
    if not named:
        lines += ["From a netlist every cell counts as logic, since the groups are found by instance name in a DEF.", ""]
    lines += table("Cells with a function, by count", functional, 0, "d")
    lines += [""] + table("Cells with a function, by area in um2", functional, 1, ".2f")
    physical = rows["physical"]
    count = sum(value[0] for value in physical.values())
    area = sum(value[1] for value in physical.values())
    lines += ["", f"Taps, fillers and decaps: {count} cells, {area:.2f} um2, "
              + ", ".join(f"{flavour} {physical[flavour][0]}" for flavour in FLAVOURS.values())]
    if others:
        lines += ["Macros and blocks, without a Vt: " + ", ".join(f"{name} {n}" for name, n in sorted(others.items()))]
    total_area = sum(value[1] for value in functional["all"].values())
    lines.append("")
    for flavour in ("RVT", "LVT"):
        share = 100.0 * functional["all"][flavour][1] / total_area if total_area else 0.0
        lines.append(f"FIGURE {level}_{flavour.lower()}_area_pct {share:.1f}")
    slvt = sum(rows[name]["SLVT"][0] for name in rows)
    return lines, slvt, sum(value[0] for value in functional["all"].values())


def header(design):
    digest = hashlib.sha256(design.read_bytes()).hexdigest()[:16]
    checkout = checkout_stamp()
    shown = os.path.relpath(os.path.abspath(design), ROOT)
    return f"# Written by scripts/vt_mix.py from {design if shown.startswith('..') else shown} (sha256 {digest}), checkout {checkout}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural netlist (.v) or DEF")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--lef", nargs="*", help="cell LEFs (default: the platform's)")
    parser.add_argument("--output", help="report file (default: standard output)")
    parser.add_argument("--check", help="committed report that must hold the same figures")
    arguments = parser.parse_args()

    design = Path(arguments.design)
    lefs = [Path(path) for path in arguments.lef] if arguments.lef else sorted(Path(DEFAULT_LEFS).glob("asap7sc7p5t_28_*.lef"))
    try:
        if not design.is_file():
            raise Unparsed("missing")
        if not lefs:
            raise Unparsed("no cell LEF found")
        text = read_text(design)
        named = design.name.removesuffix(".gz").endswith(".def")
        instances = def_instances(text) if named else [(None, cell) for cell in verilog_cells(text)]
        lines, slvt, total = report(arguments.level, instances, lef_areas(lefs), named)
        if arguments.check:
            committed = Path(arguments.check).read_text().splitlines()[1:]
        else:
            title = header(design)
    except (Unparsed, OSError, subprocess.CalledProcessError) as error:
        print(f"vt_mix: {design}: {error}", file=sys.stderr)
        return 1

    if arguments.check:
        if committed != lines:
            first = next(i for i, pair in enumerate(zip(committed + ["(end)"], lines + ["(end)"])) if pair[0] != pair[1])
            print(f"vt_mix: FAIL {arguments.check} differs from {design} at line {first + 2}: "
                  f"{(committed + ['(end)'])[first].strip()!r} where the design gives {(lines + ['(end)'])[first].strip()!r}")
            return 1
        print(f"vt_mix: PASS {arguments.check} holds the Vt mix of {design}")
        return 0

    text = "\n".join([title] + lines) + "\n"
    if arguments.output:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text(text)
    sys.stdout.write(text)
    if slvt:
        print(f"vt_mix: {slvt} SLVT cells", file=sys.stderr)
        return 1
    if not total:
        print("vt_mix: no standard cell found", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
