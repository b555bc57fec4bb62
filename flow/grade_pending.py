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
            yield text.split()[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", action="append", type=Path, required=True)
    parser.add_argument("--checks", nargs="*", default=[],
                        help="the grade's own check targets, the keys of its project rows")
    parser.add_argument("levels", nargs="+")
    args = parser.parse_args()

    # A sign-off row's name may hold '*'. A project row's key is the make
    # target of the check, with no colon.
    for key in rows(args.pending):
        if ":" not in key:
            if key in args.checks:
                print(key)
            continue
        name = key.split(":")[0]
        if any(fnmatch.fnmatchcase(level, name) for level in args.levels):
            print(key)


if __name__ == "__main__":
    main()
