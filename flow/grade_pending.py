#!/usr/bin/env python3
# ------------------------------------------------------------------
# grade_pending.py : pending rows that name a level of a grade
# ------------------------------------------------------------------

import argparse
import fnmatch
import sys
from pathlib import Path


def rows(paths):
    for path in paths:
        if not path.exists():
            continue
        for number, line in enumerate(path.read_text().splitlines(), 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            key = text.split()[0]
            if ":" not in key:
                sys.exit(f"grade_pending: {path}:{number}: no NAME:CHECK key in '{text}'")
            yield key


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", action="append", type=Path, required=True)
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    # A row's name may hold '*', and the project's own rows, whose keys
    # have no level, name none.
    for key in rows(args.pending):
        name = key.split(":")[0]
        if any(fnmatch.fnmatchcase(level, name) for level in args.levels):
            print(key)


if __name__ == "__main__":
    main()
