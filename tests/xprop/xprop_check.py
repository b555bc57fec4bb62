#!/usr/bin/env python3
# ------------------------------------------------------------------
# xprop_check.py : four-state reset run of a gate netlist
# ------------------------------------------------------------------

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "gate"))
import cell_models  # noqa: E402
import simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Run a netlist from an unknown start through its reset.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True, help="testbench file, whose module has its name")
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True, help="PORT=SIGNAL of the testbench")
    parser.add_argument("--simulator", required=True, help="simulator command, followed by the top and the sources")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    ports = subprocess.run(
        [sys.executable, os.path.join(HERE, "..", "gate", "dut_ports.py"), "--netlist", args.netlist[0],
         "--top", args.top, "--out", os.path.join(args.out, "dut.svh")]
        + [f"--clock={clock}" for clock in args.clock],
        capture_output=True, text=True)
    if ports.returncode != 0:
        print(ports.stdout + ports.stderr)
        print(f"FAIL xprop-check {args.top}: no testbench instance")
        return 1
    try:
        models = cell_models.write_models(args.flow_home, os.path.join(args.out, "cells.v"))
    except OSError as error:
        print(f"FAIL xprop-check {args.top}: {error}")
        return 1

    bench = os.path.splitext(os.path.basename(args.bench))[0]
    sources = [models] + args.macro_model + args.netlist[::-1] + [args.bench]
    code, seconds, text = simulate.run(args.simulator, bench, sources, args.out, args.timeout,
                                       os.path.join(args.out, "sim.log"))
    lines = text.splitlines()
    shown = [line for line in lines
             if line.startswith(("control", "MISS", "XPROP", "stopped")) or "error" in line.lower()]
    print("\n".join(shown[:80]))
    print(f"simulation: {seconds:.0f} s, exit {code}")
    passed = code == 0 and any(line.startswith("XPROP PASS") for line in lines) \
        and not any(line.startswith(("XPROP FAIL", "MISS")) for line in lines)
    if not passed:
        print(f"FAIL xprop-check {args.top}: see {os.path.join(args.out, 'sim.log')}")
        return 1
    print(f"PASS xprop-check {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
