#!/usr/bin/env python3
# ------------------------------------------------------------------
# dut_ports.py : testbench signals and instance of a netlist
# ------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write the signals and instance of a netlist's top.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", default=[], help="PORT or PORT=SIGNAL, a clock input (tb_clock)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        module = netlist.read_netlists([args.netlist])[args.top]
    except (KeyError, OSError, netlist.NetlistError) as error:
        print(f"FAIL: {args.netlist}: {error}")
        return 1
    clocks = dict((item.split("=") + ["tb_clock"])[:2] for item in args.clock)
    missing = [clock for clock in clocks if module.direction.get(clock) != "input"]
    if missing:
        print(f"FAIL: {args.top} has no clock input {missing}")
        return 1

    lines = []
    for port in module.ports:
        width = module.width.get(port)
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if port in clocks:
            lines.append(f"wire  {vector}{port} = {clocks[port]};")
        elif module.direction[port] == "input":
            lines.append(f"logic {vector}{port} = '0;")
        else:
            lines.append(f"wire  {vector}{port};")
    lines.append("")
    lines.append(f"{args.top} dut (")
    lines.append(",\n".join(f"  .{port} ({port})" for port in module.ports))
    lines.append(");")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
