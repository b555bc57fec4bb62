#!/usr/bin/env python3
# ------------------------------------------------------------------
# replay_check.py : seeded bench digests on RTL and netlist
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(HERE, "..", "gate"))
import cell_models  # noqa: E402
import simulate  # noqa: E402

DIGEST = re.compile(r"^DIGEST dispatch \d+ [0-9a-f]{16} nak \d+ [0-9a-f]{16} axi \d+ [0-9a-f]{16}$")


def bench_result(code, text):
    """Digest line of a passing run, or None and the reason it failed."""
    lines = [line.rstrip() for line in text.splitlines()]
    if code is None:
        return None, next((line for line in lines if line.startswith("stopped:")), "stopped")
    if code != 0:
        return None, f"simulator exit {code}"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return None, next(line for line in lines if line.startswith("BENCH FAIL"))
    if "BENCH PASS" not in lines:
        return None, "no BENCH PASS"
    digests = [line for line in lines if line.startswith("DIGEST")]
    if len(digests) != 1 or not DIGEST.match(digests[0]):
        return None, f"{len(digests)} digest lines, expected one well-formed line"
    return digests[0], ""


def main():
    parser = argparse.ArgumentParser(description="Run seeded bench runs on RTL and netlist and compare digests.")
    parser.add_argument("--netlist", action="append", required=True, help="netlist of the top, then its blocks")
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--test", default="random")
    parser.add_argument("--seed", action="append", type=int, required=True)
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--simulator", required=True, help="simulator command, followed by the top and the sources")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600, help="seconds per run")
    args = parser.parse_args()

    if len(set(args.seed)) < 2:
        print("FAIL replay-check: give at least two different seeds")
        return 1
    os.makedirs(args.out, exist_ok=True)
    try:
        design = json.load(open(args.design))
        models = cell_models.write_models(args.flow_home, os.path.join(args.out, "cells.v"))
    except (OSError, ValueError) as error:
        print(f"FAIL replay-check: {error}")
        return 1
    missing = [path for path in args.netlist + args.macro_model if not os.path.isfile(path)]
    if missing:
        print(f"FAIL replay-check: missing {missing}")
        return 1

    # Sources of both forms
    def repository(names):
        return [os.path.join(ROOT, name) for name in names]

    bench = design["bench"]
    packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
    forms = {
        "rtl": [models] + args.macro_model + repository(design["files"] + bench["files"]),
        "netlist": [models] + args.macro_model + args.netlist[::-1] + repository(packages + bench["files"]),
    }
    period = design["clocks"][0]["period_ns"]

    # Runs
    digests = {}
    failed = False
    for seed in args.seed:
        for form, sources in forms.items():
            folder = os.path.join(args.out, f"{form}_seed{seed}")
            os.makedirs(folder, exist_ok=True)
            plusargs = [f"+test={args.test}", f"+seed={seed}", f"+period_ns={period}"]
            code, seconds, text = simulate.run(args.simulator, bench["top"], sources, folder, args.timeout,
                                               os.path.join(folder, "sim.log"), plusargs)
            digest, reason = bench_result(code, text)
            print(f"{form:8s} seed {seed:3d}  {seconds:5.1f} s  {digest or 'FAIL ' + reason}")
            if digest is None:
                print(f"  see {os.path.join(folder, 'sim.log')}")
                failed = True
            digests[form, seed] = digest

    # Comparison
    for seed in args.seed:
        if None not in (digests["rtl", seed], digests["netlist", seed]) \
                and digests["rtl", seed] != digests["netlist", seed]:
            print(f"MISS seed {seed}: the netlist digest differs from the RTL digest")
            failed = True
    rtl_digests = [digests["rtl", seed] for seed in args.seed if digests["rtl", seed]]
    if len(set(rtl_digests)) != len(rtl_digests):
        print("MISS two seeds give one digest, so the seed does not reach the stimulus")
        failed = True

    if failed:
        print(f"FAIL replay-check {args.test}: see {args.out}")
        return 1
    print(f"PASS replay-check {args.test}, seeds {' '.join(str(seed) for seed in args.seed)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
