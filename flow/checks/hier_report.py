#!/usr/bin/env python3
# ------------------------------------------------------------------
# hier_report.py : flat timing and clock summaries of the hierarchy
# ------------------------------------------------------------------

import argparse
import csv
import statistics
import sys
from pathlib import Path

INSERTION_LIMIT_PS = 595.0
SKEW_LIMIT_PS = 100.0
PORT_COUNT = 8
SRAMS_PER_PORT = 4

SLACK_KEYS = ("mode", "corner", "partitions", "unannotated_drivers", "partial_drivers", "bare_nets",
              "setup_wns_ps", "setup_tns_ps", "setup_violations",
              "hold_wns_ps", "hold_tns_ps", "hold_violations", "end")
PATH_KINDS = ("registers", "boundary", "inputs", "outputs")


class CheckError(Exception):
    pass


# ==================================================================
# Readers
# ==================================================================


def read_slack(folder):
    path = Path(folder) / "slack.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    values = {}
    for line in path.read_text().splitlines():
        key, _, value = line.partition("\t")
        values[key] = value
    missing = [key for key in SLACK_KEYS if key not in values]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    for key in SLACK_KEYS[2:]:
        try:
            values[key] = float(values[key])
        except ValueError:
            raise CheckError(f"{path}: {key} is not a number ({values[key]!r})")
    for side in ("setup", "hold"):
        for kind in PATH_KINDS:
            key = f"{side}_{kind}_ps"
            if key not in values or f"{side}_{kind}_end" not in values:
                raise CheckError(f"{path} lacks {key} or its endpoint")
            if values[key] != "none":
                try:
                    values[key] = float(values[key])
                except ValueError:
                    raise CheckError(f"{path}: {key} is not a number ({values[key]!r})")
    return values


def slack_text(value):
    return f"{value:.1f}" if isinstance(value, float) else value


def read_arrivals(folder):
    path = Path(folder) / "clock.tsv"
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path) as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            try:
                row["early_ps"] = float(row["early_ps"])
                row["late_ps"] = float(row["late_ps"])
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: unreadable row {row}")
            rows.append(row)
    if not rows:
        raise CheckError(f"{path} holds no register")
    return rows


# ==================================================================
# Flat timing
# ==================================================================


def judge_timing(folders, lines):
    failures = []
    sessions = [read_slack(folder) for folder in folders]
    lines.append("Flat timing across the hierarchy, setup and hold in ps")
    lines.append("")
    lines.append(f"{'Mode':6} {'Corner':6} {'Setup WNS':>10} {'Setup TNS':>11} {'Ends':>5} "
                 f"{'Hold WNS':>9} {'Hold TNS':>9} {'Ends':>5}")
    for slack in sessions:
        label = f"{slack['mode']}/{slack['corner']}"
        lines.append(f"{slack['mode']:6} {slack['corner']:6} {slack['setup_wns_ps']:10.1f} "
                     f"{slack['setup_tns_ps']:11.1f} {slack['setup_violations']:5.0f} "
                     f"{slack['hold_wns_ps']:9.1f} {slack['hold_tns_ps']:9.1f} {slack['hold_violations']:5.0f}")
        if slack["partitions"] != PORT_COUNT:
            failures.append(f"{label}: {slack['partitions']:.0f} partitions linked, not {PORT_COUNT}")
        if slack["partial_drivers"] or slack["bare_nets"]:
            failures.append(f"{label}: {slack['partial_drivers']:.0f} nets partly and "
                            f"{slack['bare_nets']:.0f} not annotated")
        for side in ("setup", "hold"):
            if slack[f"{side}_wns_ps"] < 0:
                failures.append(f"{label}: {side} slack {slack[side + '_wns_ps']:.1f} ps at "
                                f"{slack[side + '_violations']:.0f} endpoints")

    lines.append("")
    lines.append("Worst slack by kind of path in ps: between registers, between registers across")
    lines.append("the partition boundary, from top-level inputs and to top-level outputs")
    lines.append("")
    lines.append(f"{'Mode':6} {'Corner':6} {'Side':5} " + " ".join(f"{kind:>10}" for kind in PATH_KINDS))
    for slack in sessions:
        for side in ("setup", "hold"):
            lines.append(f"{slack['mode']:6} {slack['corner']:6} {side:5} "
                         + " ".join(f"{slack_text(slack[f'{side}_{kind}_ps']):>10}" for kind in PATH_KINDS))

    lines.append("")
    lines.append("Worst endpoint of each kind of path")
    for slack in sessions:
        for side in ("setup", "hold"):
            for kind in PATH_KINDS:
                lines.append(f"{slack['mode']:6} {slack['corner']:6} {side:5} {kind:10} "
                             f"{slack_text(slack[f'{side}_{kind}_ps']):>8}  {slack[f'{side}_{kind}_end']}")
    return failures


# ==================================================================
# Clock arrivals
# ==================================================================


def arrival_figures(rows):
    """Insertion is the latest late arrival, skew the spread of the mean arrivals."""
    middles = [(row["early_ps"] + row["late_ps"]) / 2 for row in rows]
    latest = max(rows, key=lambda row: row["late_ps"])
    earliest = min(range(len(rows)), key=lambda index: middles[index])
    last = max(range(len(rows)), key=lambda index: middles[index])
    return {
        "count": len(rows),
        "insertion": latest["late_ps"],
        "insertion_pin": latest["pin"],
        "mean": statistics.mean(middles),
        "first": middles[earliest],
        "first_pin": rows[earliest]["pin"],
        "last": middles[last],
        "last_pin": rows[last]["pin"],
        "skew": middles[last] - middles[earliest],
    }


def clock_table(rows, clock, lines):
    lines.append(f"{'Registers':16} {'Count':>6} {'Insertion':>10} {'Mean':>7} {'First':>7} {'Last':>7} {'Skew':>6}")
    groups = {}
    for row in rows:
        label = row["level"] if row["kind"] == "flop" else f"{row['level']} SRAM"
        groups.setdefault(label, []).append(row)
    for label in sorted(groups, key=lambda name: (name != "top", name)):
        figures = arrival_figures(groups[label])
        lines.append(f"{label:16} {figures['count']:6d} {figures['insertion']:10.1f} {figures['mean']:7.1f} "
                     f"{figures['first']:7.1f} {figures['last']:7.1f} {figures['skew']:6.1f}")
    figures = arrival_figures(rows)
    lines.append(f"{'all ' + clock:16} {figures['count']:6d} {figures['insertion']:10.1f} {figures['mean']:7.1f} "
                 f"{figures['first']:7.1f} {figures['last']:7.1f} {figures['skew']:6.1f}")
    lines.append(f"  latest   {figures['insertion_pin']}")
    lines.append(f"  first    {figures['first_pin']}")
    lines.append(f"  last     {figures['last_pin']}")
    return figures


def judge_clock(judged, reported, clocks, lines):
    failures = []
    lines.append("Clock arrivals across the hierarchy in ps, from the clock port")
    lines.append("Insertion is the latest late arrival with derate. Skew is the spread of")
    lines.append("each register's mean of early and late arrival.")
    for folder, binding in [(judged, True)] + [(folder, False) for folder in reported]:
        slack = read_slack(folder)
        rows = read_arrivals(folder)
        unclocked = [row["pin"] for row in rows if not row["clocks"]]
        mixed = [row["pin"] for row in rows if "," in row["clocks"]]
        if unclocked:
            failures.append(f"{slack['corner']}: {len(unclocked)} registers have no clock, such as {unclocked[0]}")
        if mixed:
            failures.append(f"{slack['corner']}: {len(mixed)} registers have two clocks, such as {mixed[0]}")
        for clock in clocks:
            selected = [row for row in rows if row["clocks"] == clock]
            lines.append("")
            lines.append(f"{clock}, {slack['mode']} mode, {slack['corner']} corner"
                         f"{'' if binding else ' (reported only)'}")
            if not selected:
                failures.append(f"{slack['corner']}: no register is clocked by {clock}")
                continue
            figures = clock_table(selected, clock, lines)
            if clock == clocks[0]:
                levels = {row["level"] for row in selected}
                srams = sum(row["kind"] == "sram" for row in selected)
                if len(levels - {"top"}) != PORT_COUNT or srams != PORT_COUNT * SRAMS_PER_PORT:
                    failures.append(f"{slack['corner']}: {clock} reaches {len(levels - {'top'})} partitions "
                                    f"and {srams} SRAMs")
            if not binding:
                continue
            if figures["insertion"] > INSERTION_LIMIT_PS:
                failures.append(f"{clock}: insertion {figures['insertion']:.1f} ps is above {INSERTION_LIMIT_PS:g} ps")
            if figures["skew"] > SKEW_LIMIT_PS:
                failures.append(f"{clock}: skew {figures['skew']:.1f} ps is above {SKEW_LIMIT_PS:g} ps")
    return failures


# ==================================================================
# Main
# ==================================================================


def main():
    parser = argparse.ArgumentParser(description="Summarize flat timing sessions of the hierarchy.")
    commands = parser.add_subparsers(dest="command", required=True)
    timing = commands.add_parser("timing", help="setup and hold of every session")
    timing.add_argument("--sessions", nargs="+", required=True, help="session folders")
    clock = commands.add_parser("clock", help="insertion and skew over every register")
    clock.add_argument("--judge", required=True, help="session folder held to the limits")
    clock.add_argument("--report", nargs="*", default=[], help="session folders only reported")
    clock.add_argument("--clocks", nargs="+", default=["clk", "pclk"])
    for command in (timing, clock):
        command.add_argument("--out", required=True, help="summary file")
    args = parser.parse_args()

    lines = []
    try:
        if args.command == "timing":
            failures = judge_timing(args.sessions, lines)
        else:
            failures = judge_clock(args.judge, args.report, args.clocks, lines)
    except CheckError as error:
        failures = [f"cannot run: {error}"]

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"hier-{args.command}: {'FAIL' if failures else 'PASS'}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
