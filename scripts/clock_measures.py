#!/usr/bin/env python3
"""Clock tree of each level from the flow's stage reports: register latency and its spread per corner."""
import argparse
import re
import sys

LINE = re.compile(r"^(\S+) registers (\d+), latency min ([-\d.]+) mean ([-\d.]+) max ([-\d.]+), spread ([-\d.]+)$")
CORNERS = {"WC": "SS", "BC": "FF"}


def measures(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            match = LINE.match(line.strip())
            if match:
                clock, count, low, mean, high, spread = match.groups()
                rows.append((clock, int(count), float(low), float(mean), float(high), float(spread)))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="LEVEL=REPORT, a route stage report at WC or BC")
    arguments = parser.parse_args()

    print(f"{'level':<12}{'corner':<8}{'clock':<9}{'registers':>10}{'min ps':>9}{'mean ps':>9}"
          f"{'max ps':>9}{'skew ps':>9}")
    problems = []
    for item in arguments.reports:
        level, _, path = item.partition("=")
        corner = re.search(r"_(WC|BC)\.rpt$", path)
        if not level or not corner:
            problems.append(f"cannot name level and corner of {item}")
            continue
        try:
            rows = measures(path)
        except OSError as error:
            problems.append(f"{path}: {error}")
            continue
        if not rows:
            problems.append(f"{path}: no register latency line")
        for clock, count, low, mean, high, spread in rows:
            print(f"{level:<12}{CORNERS[corner.group(1)]:<8}{clock:<9}{count:>10}{low:>9.1f}{mean:>9.1f}"
                  f"{high:>9.1f}{spread:>9.1f}")
    if problems:
        print("clock_measures: FAIL " + "; ".join(problems))
        return 1
    print("clock_measures: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
