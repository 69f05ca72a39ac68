#!/usr/bin/env python3
"""Small edits of a gatesyn netlist: clock-gate test enables after synthesis, scan ports before eqcheck."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\S+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def join_test_enables(text, enable):
    """Joins the SE pin of every inferred ICG, which synthesis ties low, to the scan enable port."""
    if not re.search(rf"^\s*input\s+(\[[^\]]*\]\s*)?{enable}\s*;", text, re.M):
        raise SystemExit(f"netlist_edit: no input port {enable}")

    tie_low = {}
    for match in INSTANCE.finditer(text):
        cell, pins = match.group(2), dict(PIN.findall(match.group(4)))
        if cell.startswith("TIELO"):
            tie_low[pins["L"]] = match.group(3).strip()

    joined = []

    def join(match):
        cell, name, pins = match.group(2), match.group(3).strip(), match.group(4)
        if not cell.startswith("ICG"):
            return match.group(0)
        se = dict(PIN.findall(pins)).get("SE")
        if se is None:
            raise SystemExit(f"netlist_edit: clock gate {name} has no SE pin")
        if se == enable:
            return match.group(0)
        if se not in tie_low and se not in ("1'b0", "1'h0"):
            raise SystemExit(f"netlist_edit: clock gate {name} has SE on {se}, neither {enable} nor a constant 0")
        joined.append((name, se))
        return match.group(0).replace(f".SE({se})", f".SE({enable})")

    text = INSTANCE.sub(join, text)

    # Tie cells that now drive nothing go, with their nets.
    for net, instance in tie_low.items():
        uses = len(re.findall(rf"\(\s*{re.escape(net)}\s*\)", text))
        if uses == 1:
            text = re.sub(rf"^\s*TIELO\S*\s+{re.escape(instance)}\s*\([^;]*?\);\n", "", text, flags=re.S | re.M)
            text = re.sub(rf"^\s*wire\s+{re.escape(net)}\s*;\n", "", text, flags=re.M)
    return text, joined


def drop_output_port(text, port):
    """Turns an output port into a plain wire, for a netlist whose scan outputs the RTL lacks."""
    declaration = re.compile(rf"^(\s*)output(\s+(?:wire\s+)?(\[[^\]]*\]\s*)?){port}\s*;", re.M)
    if not declaration.search(text):
        raise SystemExit(f"netlist_edit: no output port {port}")
    text = declaration.sub(rf"\1wire\2{port};", text, count=1)
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        raise SystemExit(f"netlist_edit: {port} is not in the port list")
    names.remove(port)
    return text[:header.start(1)] + ", ".join(names) + text[header.end(1):]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["join-test-enables", "drop-output"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--port", required=True, help="scan enable input, or the output to drop")
    arguments = parser.parse_args()

    text = Path(arguments.input).read_text()
    if arguments.command == "join-test-enables":
        text, joined = join_test_enables(text, arguments.port)
        print(f"netlist_edit: {len(joined)} inferred clock gates joined to {arguments.port}")
    else:
        text = drop_output_port(text, arguments.port)
    Path(arguments.output).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
