#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice.py : patch nets joined to the released DEF
# ------------------------------------------------------------------

import argparse
import sys

from defsections import DefError, DefFile, pins_with_moves, read_moved_ports, unescape


def main():
    parser = argparse.ArgumentParser(description="Join the routed patch nets of the scratch layout to the start DEF.")
    parser.add_argument("--start", required=True, help="released routed DEF")
    parser.add_argument("--scratch", required=True, help="DEF of the ECO session")
    parser.add_argument("--nets", required=True, help="nets of the patch, one a line")
    parser.add_argument("--ports", help="ports that the patch moved, as PORT OLD NEW lines")
    parser.add_argument("--out", required=True, help="patched DEF")
    args = parser.parse_args()

    try:
        start = DefFile(args.start)
        scratch = DefFile(args.scratch)
    except (OSError, DefError) as error:
        sys.exit(f"ECO FAIL {error}")

    with open(args.nets) as handle:
        patch_nets = {unescape(line.strip()) for line in handle if line.strip()}
    if not patch_nets:
        sys.exit(f"ECO FAIL {args.nets} names no net")

    # The session must leave cells, fill and pins as they were, but for the
    # nets of the ports that the patch moved.
    try:
        moved = read_moved_ports(args.ports)
        pins = pins_with_moves(start.section_text("PINS"), moved)
    except (OSError, DefError) as error:
        sys.exit(f"ECO FAIL {error}")
    if start.section_text("COMPONENTS") != scratch.section_text("COMPONENTS"):
        sys.exit("ECO FAIL the ECO session changed the COMPONENTS section")
    if pins != scratch.section_text("PINS"):
        sys.exit("ECO FAIL the ECO session changed the PINS section beyond the moved ports")

    routed = {unescape(name): lines for name, lines in scratch.nets() if unescape(name) in patch_nets}
    missing = sorted(patch_nets - set(routed))
    if missing:
        sys.exit(f"ECO FAIL the scratch layout lacks the patch nets {' '.join(missing)}")

    # Every other line of the start DEF is kept as it is.
    entries = []
    placed = set()
    for name, lines in start.nets():
        key = unescape(name)
        if key in patch_nets:
            entries.extend(routed[key])
            placed.add(key)
        else:
            entries.extend(lines)
    added = sorted(patch_nets - placed)
    for key in added:
        entries.extend(routed[key])

    before, after = start.outside_nets()
    if moved:
        first, last = start.sections["PINS"]
        before = before[:first] + pins + before[last + 1:]
    count = len(start.nets()) + len(added)
    text = before + [f"NETS {count} ;"] + entries + ["END NETS"] + after
    with open(args.out, "w") as handle:
        handle.write("\n".join(text))
    print(f"splice: {len(placed)} nets replaced and {len(added)} added in {args.out}")


if __name__ == "__main__":
    main()
