#!/usr/bin/env python3
"""Pass when the sign-off bench check of a report failed on its runs, as the patched bench must on
release 1.2's RTL, with the design check passed and at least one run of the keys."""
import argparse
import json
import sys
from pathlib import Path

LINES_PER_RUN = 4


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", type=Path)
    parser.add_argument("--run", action="append", default=[],
                        help="a run that must be among the failing ones (default: test=keys)")
    args = parser.parse_args()
    wanted = args.run or ["test=keys"]

    report = json.loads(args.report.read_text())
    checks = report.get("checks", {})
    design = checks.get("design", {}).get("status")
    bench = checks.get("bench", {})
    if design != "pass":
        sys.exit(f"eco bench on release 1.2: design check is {design}, so the bench proves nothing")
    items = bench.get("items") or []
    runs = [item for item in items if item.get("name", "").startswith("run/")]
    if bench.get("status") != "fail" or not runs:
        sys.exit(f"eco bench on release 1.2: bench check is {bench.get('status')} with {len(runs)} runs; it must fail")

    failed = [item["name"][4:] for item in runs if item.get("status") == "fail"]
    missing = [name for name in wanted if name not in failed]
    if missing:
        sys.exit(f"eco bench on release 1.2: runs {', '.join(missing)} did not fail")

    logs = args.report.parent / "bench"
    for name in failed:
        print(f"failed run {name}")
        log = logs / f"run.{name}.log"
        if not log.is_file():
            sys.exit(f"eco bench on release 1.2: no log {log}")
        lines = [line for line in log.read_text(errors="replace").splitlines() if "BENCH FAIL" in line]
        if not lines:
            sys.exit(f"eco bench on release 1.2: {log} holds no BENCH FAIL line")
        for line in lines[:LINES_PER_RUN]:
            print(f"  {line}")
    passed = len(runs) - len(failed)
    print(f"eco bench on release 1.2: {len(failed)} of {len(runs)} runs fail, {passed} pass, as expected")


if __name__ == "__main__":
    main()
