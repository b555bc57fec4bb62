#!/usr/bin/env python3
# ------------------------------------------------------------------
# move_net.py : one wire moved on a net outside the patch
# ------------------------------------------------------------------

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Move one routed point of the first net outside the patch by 36 DEF units.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.nets) as handle:
    patch_nets = {line.strip().replace("\\", "") for line in handle if line.strip()}
with open(args.def_file) as handle:
    lines = handle.read().split("\n")

in_nets = False
net = None
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        in_nets = True
    elif line.startswith("END NETS"):
        break
    elif in_nets and line.startswith("    - "):
        net = line.split()[1].replace("\\", "")
    elif in_nets and net not in patch_nets:
        match = re.match(r"^(\s+NEW M\d+ \( )(\d+)( \d+ \) \( \* \d+ \).*)$", line)
        if match:
            lines[number] = f"{match.group(1)}{int(match.group(2)) + 36}{match.group(3)}"
            break
else:
    sys.exit("no routed segment found outside the patch")

with open(args.out, "w") as handle:
    handle.write("\n".join(lines))
print(f"moved one segment of net {net}")
