#!/usr/bin/env python3
"""Commit of the checkout, with the tracked files that differ from it."""
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def git(*arguments):
    return subprocess.run(["git", "-C", str(ROOT), *arguments], check=True, capture_output=True,
                          text=True).stdout


def checkout():
    """The short commit, or the commit and every tracked file that differs from it."""
    commit = git("rev-parse", "--short", "HEAD").strip()
    changed = sorted(line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
                     if line.strip())
    if not changed:
        return commit
    return f"{commit} with changes in {', '.join(changed)}"


if __name__ == "__main__":
    try:
        print(checkout())
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"checkout: cannot read the checkout: {error}", file=sys.stderr)
        sys.exit(1)
