#!/usr/bin/env python3
"""Port slacks of one level timed with the project's SDC and with the hand-off SDC must agree."""

import argparse
import sys


def read(path):
    """{port: (setup, hold)} from a table of scripts/port_slack.tcl"""
    rows = {}
    with open(path) as table:
        lines = table.read().splitlines()
    if not lines or not lines[0].startswith("# port"):
        raise ValueError(f"{path}: no header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 3:
            raise ValueError(f"{path}:{number}: not a port line: {line[:80]}")
        for value in fields[1:]:
            if value not in ("none", "held"):
                float(value)
        rows[fields[0]] = tuple(fields[1:])
    if not rows:
        raise ValueError(f"{path}: no port")
    return rows


def difference(project, handoff):
    """Gap in ps, infinite where only one of the two has a timed path"""
    if project in ("none", "held") or handoff in ("none", "held"):
        return 0.0 if project == handoff else float("inf")
    return abs(float(project) - float(handoff))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("project")
    parser.add_argument("handoff")
    parser.add_argument("--label", required=True)
    parser.add_argument("--tolerance", type=float, default=0.1, help="ps")
    arguments = parser.parse_args()
    try:
        project = read(arguments.project)
        handoff = read(arguments.handoff)
    except (OSError, ValueError) as error:
        print(f"port slack {arguments.label}: FAIL, cannot compare: {error}")
        return 1

    problems = []
    missing = sorted(set(project) ^ set(handoff))
    if missing:
        problems.append(f"{len(missing)} ports in one table only, first {missing[0]}")
    largest = 0.0
    worst = {}
    for port in sorted(set(project) & set(handoff)):
        for index, check in enumerate(("setup", "hold")):
            gap = difference(project[port][index], handoff[port][index])
            if gap > arguments.tolerance:
                problems.append(f"{check} at {port}: {project[port][index]} against {handoff[port][index]} ps")
            elif gap != float("inf"):
                largest = max(largest, gap)
            if project[port][index] not in ("none", "held"):
                value = float(project[port][index])
                worst[check] = min(worst.get(check, value), value)

    timed = sum(1 for port in project if project[port][0] not in ("none", "held") or project[port][1] not in ("none", "held"))
    if not timed:
        problems.append("no port has a timed path")
    summary = (f"{len(project)} ports, {timed} timed, worst setup {worst.get('setup', 'none')} ps, "
               f"worst hold {worst.get('hold', 'none')} ps")
    if problems:
        print(f"port slack {arguments.label}: FAIL, {len(problems)} differences beyond {arguments.tolerance} ps; {summary}")
        for problem in problems[:10]:
            print(f"  {problem}")
        return 1
    print(f"port slack {arguments.label}: PASS, largest difference {largest:.4f} ps; {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
