#!/usr/bin/env python3
# ------------------------------------------------------------------
# boundary_budgets.py : partition and top parts of boundary paths
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# Order of the budget table
CLASSES = ["head_valid_to_grant", "grant_to_pop", "head_flit_to_slices", "slot_to_port",
           "credit_drop_to_status"]
OUTPUTS = {"head_valid_to_grant", "head_flit_to_slices", "credit_drop_to_status"}


def fail(message):
    sys.exit(f"boundary_budgets.py: {message}")


def split(path_file, partition, output, mean_ps):
    """Partition part, top part and slack of one path, in ps."""
    text = path_file.read_text()
    start = text.find("{")
    if start < 0:
        fail(f"{path_file}: no JSON report")
    report = json.loads(text[start:])
    if not report.get("checks"):
        fail(f"{path_file}: no path")
    check = report["checks"][0]
    points = [p for p in check["source_path"] if "pin" in p]
    inside = [index for index, p in enumerate(points) if p["instance"].startswith(partition + "/")]
    if not inside:
        fail(f"{path_file}: the path does not enter {partition}")
    # Outputs leave at the partition's last driver, so the crossing wire
    # is the top's. Inputs arrive at the partition's first load, with it.
    point = points[inside[-1]] if output else points[inside[0]]
    boundary = point["arrival"] * 1e12 - mean_ps
    slack = check["slack"] * 1e12
    return boundary, slack, check["startpoint"], check["endpoint"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--paths", required=True, type=Path)
    parser.add_argument("--period", required=True, type=float)
    parser.add_argument("--uncertainty", required=True, type=float)
    args = parser.parse_args()

    mean_ps = float((args.paths / "mean_arrival.txt").read_text().split()[0])
    print(f"{'class':22} {'worst':8} {'partition':>9} {'top':>7} {'uncert':>6} {'sum':>7} {'slack':>7}")
    for name in CLASSES:
        rows = []
        for path_file in sorted(args.paths.glob(f"{name}.u_port*.json")):
            partition = re.search(r"\.(u_port\d+)\.json$", path_file.name).group(1)
            boundary, slack, start, end = split(path_file, partition, name in OUTPUTS, mean_ps)
            if name in OUTPUTS:
                part = boundary
                top = args.period - args.uncertainty - part - slack
            else:
                top = boundary
                part = args.period - args.uncertainty - top - slack
            rows.append((partition, part, top, slack, start, end))
        if len(rows) != 8:
            fail(f"class {name} has {len(rows)} instances, expected 8")
        # The partition serves its worst instance: the largest partition
        # part and the largest top part are read apart.
        part = max(rows, key=lambda r: r[1])
        top = max(rows, key=lambda r: r[2])
        worst = min(rows, key=lambda r: r[3])
        total = part[1] + top[2] + args.uncertainty
        print(f"{name:22} {worst[0]:8} {part[1]:9.1f} {top[2]:7.1f} {args.uncertainty:6.1f} "
              f"{total:7.1f} {worst[3]:7.1f}")
        print(f"{'':22} worst path {worst[4]} -> {worst[5]}")


if __name__ == "__main__":
    main()
