#!/usr/bin/env python3
"""Vt mix of one level: RVT and LVT cell counts and area shares from a netlist or DEF."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_no_slvt import Unparsed, def_cells, read_text, verilog_cells  # noqa: E402

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
DEFAULT_LEFS = "build/platform/asap7_rvt_lvt/lef"


def lef_areas(paths):
    areas = {}
    for path in paths:
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;",
                                              read_text(path), flags=re.S | re.M):
            areas[name] = float(width) * float(height)
    return areas


def mix(cells, areas):
    """Rows {flavour: [cells, area]} for logic and for physical-only cells, and the other cells by name."""
    logic = {flavour: [0, 0.0] for flavour in FLAVOURS.values()}
    physical = {flavour: [0, 0.0] for flavour in FLAVOURS.values()}
    others = {}
    for cell in cells:
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            others[cell] = others.get(cell, 0) + 1
            continue
        if cell not in areas:
            raise Unparsed(f"no LEF size for {cell}")
        row = (physical if PHYSICAL.match(cell) else logic)[FLAVOURS[match.group(1)]]
        row[0] += 1
        row[1] += areas[cell]
    return logic, physical, others


def table(title, rows):
    cells = sum(row[0] for row in rows.values())
    area = sum(row[1] for row in rows.values())
    lines = [title, "", f"{'Vt':<6}{'cells':>10}{'share':>9}{'area um2':>13}{'share':>9}"]
    for flavour, (count, flavour_area) in rows.items():
        cell_share = 100.0 * count / cells if cells else 0.0
        area_share = 100.0 * flavour_area / area if area else 0.0
        lines.append(f"{flavour:<6}{count:>10}{cell_share:>8.1f}%{flavour_area:>13.2f}{area_share:>8.1f}%")
    lines.append(f"{'total':<6}{cells:>10}{'':>9}{area:>13.2f}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural netlist (.v) or DEF")
    parser.add_argument("--level", required=True, help="level name for the report")
    parser.add_argument("--lef", nargs="*", help="cell LEFs (default: the platform's)")
    parser.add_argument("--output", help="report file (default: standard output)")
    arguments = parser.parse_args()

    design = Path(arguments.design)
    lefs = [Path(path) for path in arguments.lef] if arguments.lef else sorted(Path(DEFAULT_LEFS).glob("asap7sc7p5t_28_*.lef"))
    try:
        if not design.is_file():
            raise Unparsed("missing")
        if not lefs:
            raise Unparsed("no cell LEF found")
        text = read_text(design)
        cells = def_cells(text) if design.name.removesuffix(".gz").endswith(".def") else verilog_cells(text)
        logic, physical, others = mix(cells, lef_areas(lefs))
    except Unparsed as error:
        print(f"vt_mix: {design}: {error}", file=sys.stderr)
        return 1

    lines = [f"Vt mix of {arguments.level} from {design}", ""]
    lines += table("Standard cells with a function", logic)
    if sum(row[0] for row in physical.values()):
        lines += [""] + table("Taps, fillers and decaps", physical)
    if others:
        lines += ["", "Other instances (macros and blocks, no Vt)"]
        lines += [f"  {name} {count}" for name, count in sorted(others.items())]
    total = sum(row[0] for row in logic.values())
    for flavour in ("RVT", "LVT"):
        share = 100.0 * logic[flavour][1] / sum(row[1] for row in logic.values()) if total else 0.0
        lines.append(f"FIGURE {arguments.level}_{flavour.lower()}_area_pct {share:.1f}")
    report = "\n".join(lines) + "\n"
    if arguments.output:
        Path(arguments.output).write_text(report)
    sys.stdout.write(report)

    slvt = logic["SLVT"][0] + physical["SLVT"][0]
    if slvt:
        print(f"vt_mix: {slvt} SLVT cells", file=sys.stderr)
        return 1
    if not total:
        print("vt_mix: no standard cell found", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
