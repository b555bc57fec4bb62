#!/usr/bin/env python3
# ------------------------------------------------------------------
# use_spares.py : copy of a DEF with a patch's connections
# ------------------------------------------------------------------

import argparse
import re
import sys


def read_patch(path):
    """New nets and (instance, pin, net) moves; net None leaves the pin open."""
    nets = []
    moves = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "net" and len(words) == 2:
                nets.append(words[1])
            elif keyword == "spare" and len(words) >= 3:
                for pair in words[2:]:
                    pin, _, net = pair.partition("=")
                    moves.append((words[1], pin, net))
            elif keyword == "pin" and len(words) == 4:
                moves.append(tuple(words[1:]))
            elif keyword == "open" and len(words) == 3:
                moves.append((words[1], words[2], None))
            elif keyword == "port" and len(words) == 3:
                moves.append(("PIN", words[1], words[2]))
            else:
                sys.exit(f"use_spares.py: {path}:{number}: cannot read '{line.strip()}'")
    return nets, moves


def main():
    parser = argparse.ArgumentParser(description="Write a DEF whose nets carry the connections of a metal patch.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    new_nets, moves = read_patch(args.patch)
    with open(args.def_file) as stream:
        lines = stream.readlines()
    start = next((number for number, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((number for number, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit(f"use_spares.py: {args.def_file} has no NETS section")

    # First line of each net, where its connections start
    heads = {}
    for number in range(start + 1, end):
        found = re.match(r"\s*-\s+(\S+)", lines[number])
        if found:
            heads[found.group(1)] = number
    for name in new_nets:
        if name in heads:
            sys.exit(f"use_spares.py: new net {name} is already in {args.def_file}")

    # Connections only: the wires of a changed net stay as they were, which
    # the spare report does not read.
    added = {name: [] for name in new_nets}
    for instance, pin, net in moves:
        connection = re.compile(r"\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)\s?")
        removed = 0
        for number in range(start + 1, end):
            if instance in lines[number]:
                lines[number], count = connection.subn("", lines[number])
                removed += count
        if instance != "PIN" and removed == 0 and not instance.startswith("spare_"):
            sys.exit(f"use_spares.py: {instance} {pin} is on no net")
        if net is None:
            continue
        if net in added:
            added[net].append(f"( {instance} {pin} )")
        elif net in heads:
            head = lines[heads[net]]
            cut = head.index(net) + len(net)
            lines[heads[net]] = f"{head[:cut]} ( {instance} {pin} ){head[cut:]}"
        else:
            sys.exit(f"use_spares.py: net {net} is neither in the layout nor new")

    count = int(lines[start].split()[1]) + len(new_nets)
    created = [f"    - {name} {' '.join(pins)} + USE SIGNAL ;\n" for name, pins in added.items()]
    with open(args.out, "w") as stream:
        stream.writelines(lines[:start] + [f"NETS {count} ;\n"] + lines[start + 1:end] + created + lines[end:])
    print(f"use_spares.py: {len(moves)} pins moved, {len(new_nets)} nets added, {count} nets")


if __name__ == "__main__":
    main()
