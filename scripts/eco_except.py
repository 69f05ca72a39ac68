#!/usr/bin/env python3
"""The removed cells of the lane's layout change, as the [frozen] exceptions of its configuration.

eco_except.py RECORD             prints the except list from the stage's record (eco_patch.txt)
eco_except.py RECORD --check TOML fails unless TOML's [frozen] except list names exactly those cells
"""

import argparse
import sys
import tomllib


def removed(record):
    names = [line.split(None, 1)[1].strip() for line in open(record) if line.startswith("removed_cell ")]
    if not names:
        raise SystemExit(f"eco_except: {record} lists no removed cell")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("record")
    parser.add_argument("--check")
    args = parser.parse_args()
    names = removed(args.record)
    if not args.check:
        print("except = [" + ", ".join(f'"{name}"' for name in names) + "]")
        return 0
    config = tomllib.load(open(args.check, "rb"))
    listed = sorted(config.get("frozen", {}).get("except", []))
    if listed != names:
        extra = sorted(set(listed) - set(names))
        missing = sorted(set(names) - set(listed))
        print(f"eco_except: FAIL {args.check} lists {len(listed)} removed cells, the stage removed {len(names)};"
              f" not removed: {extra[:5]}, not listed: {missing[:5]}", file=sys.stderr)
        return 1
    print(f"eco_except: {args.check} lists the {len(names)} cells that the stage removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
