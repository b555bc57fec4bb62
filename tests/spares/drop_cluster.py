#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_cluster.py : copy of a DEF without one spare cluster
# ------------------------------------------------------------------

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a DEF with the cells of one spare cluster taken out.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--cluster", required=True, help="cluster name, such as c03")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = f"spare_{args.cluster}_"
    component = re.compile(r"^\s*-\s+" + re.escape(prefix) + r"\w+\s")
    connection = re.compile(r"\(\s*" + re.escape(prefix) + r"\w+\s+[^\s)]+\s*\)")

    with open(args.def_file) as stream:
        lines = stream.readlines()

    # Components of the cluster, which the net connections name too
    start = next((number for number, line in enumerate(lines) if line.startswith("COMPONENTS ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith("END COMPONENTS")), None)
    if start is None or end is None:
        sys.exit(f"drop_cluster.py: {args.def_file} has no COMPONENTS section")
    kept = []
    removed = 0
    skipping = False
    for line in lines[start + 1:end]:
        if component.match(line):
            skipping = True
            removed += 1
        if not skipping:
            kept.append(line)
        if skipping and ";" in line:
            skipping = False
    if removed == 0:
        sys.exit(f"drop_cluster.py: {args.def_file} has no cell of cluster {args.cluster}")
    count = int(lines[start].split()[1]) - removed
    header = f"COMPONENTS {count} ;\n"

    tail = [connection.sub("", line) if prefix in line else line for line in lines[end:]]
    with open(args.out, "w") as stream:
        stream.writelines(lines[:start] + [header] + kept + tail)
    print(f"drop_cluster.py: {removed} cells of cluster {args.cluster} taken out, {count} components left")


if __name__ == "__main__":
    main()
