#!/usr/bin/env python3
"""Fails on negative setup slack in a placement report unless signoff/pending lists the level."""
import argparse
import re
import sys


def pending_rows(path):
    rows = {}
    try:
        with open(path) as handle:
            for line in handle:
                line = line.strip()
                if line and not line.startswith("#"):
                    key, _, reason = line.partition(" ")
                    rows[key] = reason.strip()
    except FileNotFoundError:
        pass
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    try:
        text = open(args.report).read()
    except OSError as error:
        print(f"check_slack: FAIL cannot run: {error}")
        return 1

    # Report sections: the flow's constraints first, then the functional mode
    sections = re.split(r"^(Flow constraints.*|Functional mode)$", text, flags=re.M)
    figures = {}
    for title, body in zip(sections[1::2], sections[2::2]):
        wns = re.search(r"^wns max (-?[0-9.]+)$", body, re.M)
        tns = re.search(r"^tns max (-?[0-9.]+)$", body, re.M)
        if not wns or not tns:
            print(f"check_slack: FAIL cannot run: no WNS or TNS under '{title}' in {args.report}")
            return 1
        figures[title.split(" (")[0]] = (float(wns.group(1)), float(tns.group(1)))
    if "Functional mode" not in figures or "Flow constraints" not in figures:
        print(f"check_slack: FAIL cannot run: sections missing in {args.report}")
        return 1

    key = f"place_slack_{args.level}"
    listed = key in pending_rows(args.pending)
    failed = []
    for title, (wns, tns) in figures.items():
        if wns < 0 or tns < 0:
            failed.append(f"{title}: WNS {wns} ps, TNS {tns} ps")
    summary = ", ".join(f"{title} WNS {wns} ps" for title, (wns, _) in figures.items())
    if failed and not listed:
        print(f"check_slack: FAIL {args.level}: negative slack not listed as {key}: {'; '.join(failed)}")
        return 1
    if failed:
        print(f"check_slack: OPEN {args.level}: {'; '.join(failed)} (listed as {key})")
        return 0
    print(f"check_slack: PASS {args.level}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
