#!/usr/bin/env python3
"""Fails on router DRC violations unless signoff/pending lists them, and prints the routed slack.

Slack is judged by the sign-off command's own reading of the final layout (its slack check, which
CI runs), since the flow's stage reports count port budgets from another mean clock arrival.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_slack import pending_rows  # noqa: E402


def worst(path, kind):
    text = open(path).read()
    found = re.search(rf"^worst slack {kind} (-?[0-9.]+)$", text, re.M)
    if not found:
        raise ValueError(f"no 'worst slack {kind}' line in {path}")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("drc_report")
    parser.add_argument("slow_report")
    parser.add_argument("fast_report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        with open(args.drc_report) as handle:
            violations = sum(1 for line in handle if line.startswith("violation type"))
        figures = {
            "setup SS": worst(args.slow_report, "max"),
            "hold SS": worst(args.slow_report, "min"),
            "setup FF": worst(args.fast_report, "max"),
            "hold FF": worst(args.fast_report, "min"),
        }
    except (OSError, ValueError) as error:
        print(f"check_route: FAIL cannot run: {error}")
        return 1

    rows = pending_rows(args.pending)
    problems = []
    if violations and f"{args.level}:routing" not in rows:
        problems.append(f"{violations} router violations not listed as {args.level}:routing")

    summary = f"{violations} router violations, " + ", ".join(f"{name} {value} ps" for name, value in figures.items())
    if problems:
        print(f"check_route: FAIL {args.level}: {'; '.join(problems)}")
        return 1
    print(f"check_route: PASS {args.level}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
