#!/usr/bin/env python3
"""Fails on any SLVT cell or library in the netlists, DEFs and GDS files given."""

import gzip
import re
import sys
from pathlib import Path

SLVT_CELL = re.compile(r"_SL$")
SLVT_LIBRARY = re.compile(r"asap7sc7p5t_\w*SLVT\w*|asap7sc7p5t_28_SL_\w*|\bSLVT\b")
VERILOG_DECLARATIONS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "logic", "tri", "assign",
    "supply0", "supply1", "wand", "wor", "parameter", "localparam", "specify", "endspecify",
    "timeunit", "timeprecision",
}


class Unparsed(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def strip_verilog_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def verilog_cells(text):
    """Cell (module) names of every instance in a structural netlist."""
    text = strip_verilog_comments(text)
    text = re.sub(r"`[^\n]*", " ", text)
    cells = []
    modules = 0
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        head = words[0]
        if head == "endmodule":
            words = words[1:]
            if not words:
                continue
            head = words[0]
        if head == "module":
            modules += 1
            continue
        if head in VERILOG_DECLARATIONS:
            continue
        match = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s*(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(",
                         statement, flags=re.S)
        if not match:
            raise Unparsed(f"not a structural statement: {' '.join(words)[:120]}")
        cells.append(match.group(1).lstrip("\\"))
    if not modules:
        raise Unparsed("no module")
    return cells


def def_cells(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        raise Unparsed("no COMPONENTS section")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), flags=re.M)
    if len(cells) != int(section.group(1)):
        raise Unparsed(f"COMPONENTS declares {section.group(1)} and lists {len(cells)}")
    return cells


def gds_cells(path):
    try:
        import klayout.db as kdb
    except ImportError as error:
        raise Unparsed(f"klayout is not importable: {error}")
    layout = kdb.Layout()
    layout.read(str(path))
    return [cell.name for cell in layout.each_cell()]


def check(path):
    """Returns the list of findings for one file."""
    name = path.name.removesuffix(".gz")
    if name.endswith((".gds", ".gds2", ".gdsii")):
        cells = gds_cells(path)
        libraries = []
    else:
        text = read_text(path)
        if name.endswith((".v", ".sv")):
            cells = verilog_cells(text)
        elif name.endswith(".def"):
            cells = def_cells(text)
        else:
            raise Unparsed("not a .v, .def or .gds file")
        if name.endswith((".v", ".sv")):
            text = strip_verilog_comments(text)
        libraries = sorted(set(SLVT_LIBRARY.findall(text)))
    if not cells:
        raise Unparsed("no cell found")
    findings = [f"SLVT cell {cell}" for cell in sorted(set(cells)) if SLVT_CELL.search(cell)]
    findings += [f"SLVT library {library}" for library in libraries]
    return len(cells), findings


def main(paths):
    if not paths:
        print("check_no_slvt: no file given", file=sys.stderr)
        return 2
    failed = False
    for argument in paths:
        path = Path(argument)
        try:
            if not path.is_file():
                raise Unparsed("missing")
            count, findings = check(path)
        except Unparsed as error:
            print(f"FAIL {path}: {error}")
            failed = True
            continue
        for finding in findings[:20]:
            print(f"FAIL {path}: {finding}")
        if len(findings) > 20:
            print(f"FAIL {path}: {len(findings) - 20} more")
        if findings:
            failed = True
        else:
            print(f"PASS {path}: {count} cells, no SLVT")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
