#!/usr/bin/env python3
"""Passes flat timing runs whose only failures are slack items listed as open, and fails the rest."""
import os
import re
import sys

ITEM = re.compile(r"^FAIL (setup|hold): worst slack -[0-9.]+ ps, [0-9]+ failing endpoints$")


def main():
    if len(sys.argv) < 3:
        print("flat_timing_listed: usage: LIST LOG...")
        return 1
    listed = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split(None, 3)
            if line.strip() and not line.startswith("#"):
                if len(fields) < 4:
                    print(f"flat_timing_listed: FAIL row without a reason: {line.strip()}")
                    return 1
                listed[tuple(fields[:3])] = fields[3].strip()

    problems = []
    for path in sys.argv[2:]:
        mode, corner = os.path.basename(path)[:-4].split("_")
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            problems.append(f"cannot read {path}: {error}")
            continue
        summary = [line for line in lines if line.startswith(f"flat timing {mode} {corner}: ")]
        if not summary:
            problems.append(f"{mode} {corner}: no summary line")
            continue
        if ": PASS, " in summary[0]:
            continue
        failures = [line for line in lines if line.startswith("FAIL ")]
        if not failures:
            problems.append(f"{mode} {corner}: failed with no item named")
        for failure in failures:
            match = ITEM.match(failure)
            if not match:
                problems.append(f"{mode} {corner}: {failure}")
            elif (mode, corner, match.group(1)) not in listed:
                problems.append(f"{mode} {corner}: {failure} (not listed)")
            else:
                print(f"flat_timing_listed: {mode} {corner} {match.group(1)} open: "
                      f"{listed[(mode, corner, match.group(1))]}")

    if problems:
        print("flat_timing_listed: FAIL " + "; ".join(problems))
        return 1
    print("flat_timing_listed: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
