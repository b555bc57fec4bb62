#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_check.py : scan chain trace and shift simulation
# ------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "gate"))
import cell_models  # noqa: E402
import simulate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain and shift a pattern through it.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the level, then its blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True, help="clock input, all shifted together")
    parser.add_argument("--simulator", required=True, help="simulator command, followed by the top and the sources")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    args, trace_args = parser.parse_known_args()

    os.makedirs(args.out, exist_ok=True)
    python = sys.executable

    # Trace
    start = time.monotonic()
    trace = subprocess.run(
        [python, os.path.join(HERE, "scan_chains.py"), "--top", args.top, "--flow-home", args.flow_home,
         "--table", os.path.join(args.out, "chains.svh")]
        + [f"--netlist={path}" for path in args.netlist]
        + [f"--macro-model={path}" for path in args.macro_model] + trace_args,
        capture_output=True, text=True)
    with open(os.path.join(args.out, "trace.log"), "w") as log:
        log.write(trace.stdout + trace.stderr)
    print(trace.stdout.rstrip() + ("\n" + trace.stderr.rstrip() if trace.stderr else ""))
    print(f"trace: {time.monotonic() - start:.1f} s")
    if trace.returncode != 0:
        print(f"FAIL scan-check {args.top}: the chain trace failed")
        return 1

    # Testbench pieces
    ports = subprocess.run(
        [python, os.path.join(HERE, "..", "gate", "dut_ports.py"), "--netlist", args.netlist[0], "--top", args.top,
         "--out", os.path.join(args.out, "dut.svh")] + [f"--clock={clock}" for clock in args.clock],
        capture_output=True, text=True)
    if ports.returncode != 0:
        print(ports.stdout + ports.stderr)
        print(f"FAIL scan-check {args.top}: no testbench instance")
        return 1
    models = cell_models.write_models(args.flow_home, os.path.join(args.out, "cells.v"))

    # Shift
    sources = [models] + args.macro_model + args.netlist[::-1] + [os.path.join(HERE, "scan_tb.sv")]
    code, seconds, text = simulate.run(args.simulator, "scan_tb", sources, args.out, args.timeout,
                                       os.path.join(args.out, "sim.log"))
    shown = [line for line in text.splitlines()
             if line.startswith(("chain ", "MISS", "SCAN", "stopped")) or "error" in line.lower()]
    print("\n".join(shown[:80]))
    print(f"shift simulation: {seconds:.0f} s, exit {code}")
    passed = code == 0 and any(line.startswith("SCAN PASS") for line in text.splitlines()) \
        and not any(line.startswith(("SCAN FAIL", "MISS")) for line in text.splitlines())
    if not passed:
        print(f"FAIL scan-check {args.top}: see {os.path.join(args.out, 'sim.log')}")
        return 1
    print(f"PASS scan-check {args.top}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
