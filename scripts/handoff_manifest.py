#!/usr/bin/env python3
"""Manifest of the hand-off folder: every file with its sha256, the checkout, and whether the sign-off
run of each level judged the files that the checkout holds now. 'sha256sum -c manifest.txt' in the
folder checks the files."""

import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

from checkout import checkout as checkout_stamp

ROOT = Path(__file__).resolve().parent.parent


def digest(path):
    hashed = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hashed.update(block)
    return hashed.hexdigest()


def signoff_line(report_path):
    """One line on a sign-off run, and whether its verdict and inputs stand for this hand-off"""
    report = json.loads(Path(report_path).read_text())
    changed = [path for path, sha in sorted(report["inputs"].items())
               if not (ROOT / path).is_file() or digest(ROOT / path) != sha]
    good = report["verdict"] == "PASS" and not changed
    line = f"sign-off {report['name']}: {report['verdict']} ({report_path}), {len(report['inputs'])} inputs"
    if changed:
        line += f", {len(changed)} of them changed since, first {changed[0]}"
    else:
        line += ", all as the checkout holds them now"
    return line, good


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--signoff", nargs="+", required=True, help="report.json of each level's sign-off run")
    parser.add_argument("--unsigned", action="store_true", help="write the manifest of a hand-off that is not signed off")
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    manifest = folder / "manifest.txt"
    try:
        checkout = checkout_stamp()
        files = sorted(path for path in folder.rglob("*") if path.is_file() and path != manifest)
        if not files:
            raise ValueError(f"no file in {folder}")
        signoffs = [signoff_line(path) for path in arguments.signoff]
    except (OSError, ValueError, KeyError, subprocess.CalledProcessError) as error:
        print(f"handoff_manifest: FAIL cannot run: {error}")
        return 1

    signed = all(good for _, good in signoffs)
    lines = [f"# Hand-off of Subiaco-RP, written by scripts/handoff_manifest.py from checkout {checkout}"]
    lines += [f"# {line}" for line, _ in signoffs]
    if not signed:
        lines.append("# NOT SIGNED OFF: a sign-off run above did not pass, or judged other files")
    lines.append("# sha256, then the file's path in this folder")
    for path in files:
        lines.append(f"{digest(path)}  {path.relative_to(folder)}")
    manifest.write_text("\n".join(lines) + "\n")

    for path in files:
        print(f"{path.stat().st_size:>12}  {path.relative_to(folder)}")
    for line, _ in signoffs:
        print(line)
    if not signed and not arguments.unsigned:
        print(f"handoff_manifest: FAIL {manifest} names a hand-off that is not signed off")
        return 1
    print(f"handoff_manifest: {len(files)} files in {manifest}, checkout {checkout}"
          + ("" if signed else ", NOT SIGNED OFF"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
