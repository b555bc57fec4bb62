#!/usr/bin/env python3
# ------------------------------------------------------------------
# path_classes.py : count and worst slack of each class of path
# ------------------------------------------------------------------

import csv
import sys

CLASSES = ["partition_internal", "partition_to_top", "top_internal", "die_ports"]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: path_classes.py PATH_CLASSES.tsv")
    with open(sys.argv[1]) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    for row in rows:
        if row["class"] not in CLASSES:
            sys.exit(f"path_classes.py: unknown class {row['class']}")

    print(f"{'class':20} {'below':>6} {'failing':>8} {'worst_ps':>9}  worst path")
    for name in CLASSES:
        members = sorted((r for r in rows if r["class"] == name), key=lambda r: float(r["slack_ps"]))
        failing = sum(1 for r in members if float(r["slack_ps"]) < 0.0)
        if members:
            worst = members[0]
            print(f"{name:20} {len(members):6d} {failing:8d} {float(worst['slack_ps']):9.1f}  "
                  f"{worst['start']} -> {worst['end']}")
        else:
            print(f"{name:20} {0:6d} {0:8d} {'-':>9}")


if __name__ == "__main__":
    main()
