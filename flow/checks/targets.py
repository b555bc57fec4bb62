#!/usr/bin/env python3
# ------------------------------------------------------------------
# targets.py : cell mix, utilization, channels and IR split
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

SLVT_LIMIT_PCT = 28.0
CHANNEL_LIMIT_UM = 12.0
RAIL_LIMIT_PCT = 3.0

# The routed partition is held within one point below the 56% target.
# Above it, the layout check of the routed partition already fails.
UTILIZATION_TARGET_PCT = 56.0
UTILIZATION_FLOOR_PCT = 55.0

VT_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
DEF_ORIENT_SWAPS = {"E", "W", "FE", "FW"}


class CheckError(Exception):
    pass


def read_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read {path}: {error}")


# ==================================================================
# Cell mix
# ==================================================================


def count_cells(path, module):
    """Masters of the instances in one module of a netlist."""
    masters = {}
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == module
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            found = INSTANCE.match(line) if inside else None
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] = masters.get(found.group(1), 0) + 1
    if not masters:
        raise CheckError(f"{path} has no instances in module {module}")
    return masters


def vt_split(masters, blocks):
    counts = {name: 0 for name in VT_NAMES.values()}
    unknown = []
    for master, count in masters.items():
        if master in blocks or PHYSICAL.match(master):
            continue
        found = VT_SUFFIX.search(master)
        if not found:
            unknown.append(master)
            continue
        counts[VT_NAMES[found.group(1)]] += count
    if unknown:
        raise CheckError(f"cells of no threshold voltage: {', '.join(sorted(unknown)[:5])}")
    return counts


def check_vt(args, lines):
    port = vt_split(count_cells(args.port_netlist, args.port_master), {args.sram})
    top_masters = count_cells(args.top_netlist, args.top)
    copies = top_masters.get(args.port_master, 0)
    if copies == 0:
        raise CheckError(f"{args.top_netlist} holds no {args.port_master}")
    top = vt_split(top_masters, {args.port_master, args.sram})
    chip = {name: top[name] + copies * port[name] for name in top}

    failures = []
    lines.append("Threshold voltage mix of the standard cells")
    lines.append("")
    lines.append(f"{'Level':22} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'Cells':>8} {'SLVT %':>7}")
    for label, counts in ((args.port_master, port), (f"{args.top} own cells", top),
                          (f"chip ({copies} partitions)", chip)):
        total = sum(counts.values())
        share = 100.0 * counts["SLVT"] / total
        lines.append(f"{label:22} {counts['LVT']:8d} {counts['RVT']:8d} {counts['SLVT']:8d} {total:8d} {share:7.2f}")
        if share > SLVT_LIMIT_PCT:
            failures.append(f"{label}: SLVT share {share:.2f}% is above {SLVT_LIMIT_PCT:g}%")
    return failures


# ==================================================================
# Partition utilization
# ==================================================================


def check_utilization(args, lines):
    report = read_json(args.port_report)
    figures = report.get("checks", {}).get("placement", {}).get("figures", {})
    if "utilisation_pct" not in figures:
        raise CheckError(f"{args.port_report} has no placement figure utilisation_pct")
    value = figures["utilisation_pct"]["value"]

    lines.append("Partition utilization on the routed layout (cells, taps and macros over the core)")
    lines.append("")
    lines.append(f"{'Partition':12} {'Utilization':>12} {'Band':>14}")
    lines.append(f"{report.get('name', '?'):12} {value:11.2f}% {UTILIZATION_FLOOR_PCT:6.1f} to {UTILIZATION_TARGET_PCT:4.1f}%")
    failures = []
    if not UTILIZATION_FLOOR_PCT <= value <= UTILIZATION_TARGET_PCT:
        failures.append(f"utilization {value:.2f}% is outside {UTILIZATION_FLOOR_PCT:g} to {UTILIZATION_TARGET_PCT:g}%")
    return failures


# ==================================================================
# Top channels
# ==================================================================


def read_lef_size(path, master):
    current = None
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    for line in text.splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            current = words[1]
        elif words[:1] == ["SIZE"] and current == master:
            return float(words[1]), float(words[3])
    raise CheckError(f"{path} gives no SIZE of {master}")


def read_partitions(path, master):
    """Die and placed partitions of a DEF, read line by line to keep memory low."""
    units = die = None
    partitions = []
    statement = ""
    inside = False
    try:
        stream = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    with stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                statement += line
                if ";" not in line:
                    continue
                words = statement.split()
                if len(words) > 2 and words[2] == master:
                    place = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
                    if not place:
                        raise CheckError(f"{words[1]} is not placed")
                    partitions.append((words[1], int(place.group(1)), int(place.group(2)), place.group(3)))
                statement = ""
    if units is None or die is None:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    die = [value / units for value in die]
    return die, [(name, x / units, y / units, orient) for name, x, y, orient in partitions]


def check_channels(args, lines):
    width, height = read_lef_size(args.port_lef, args.port_master)
    die, placed = read_partitions(args.top_def, args.port_master)
    if len(placed) != args.port_count:
        raise CheckError(f"{args.top_def} places {len(placed)} of {args.port_count} {args.port_master}")
    boxes = []
    for name, x, y, orient in placed:
        size = (height, width) if orient in DEF_ORIENT_SWAPS else (width, height)
        boxes.append((name, x, y, x + size[0], y + size[1]))

    # Rows are partitions that share a vertical span
    rows = {}
    for box in boxes:
        rows.setdefault((round(box[2], 3), round(box[4], 3)), []).append(box)
    rows = [sorted(row, key=lambda box: box[1]) for _, row in sorted(rows.items())]
    if len(rows) != 2:
        raise CheckError(f"{len(rows)} partition rows, the floorplan has a north and a south row around the spine")

    channels = []
    for row in rows:
        channels.append((f"west edge to {row[0][0]}", row[0][1] - die[0]))
        for left, right in zip(row, row[1:]):
            channels.append((f"{left[0]} to {right[0]}", right[1] - left[3]))
        channels.append((f"{row[-1][0]} to east edge", die[2] - row[-1][3]))
    south, north = rows
    channels.append((f"south edge to the south row", min(box[2] for box in south) - die[1]))
    channels.append((f"north row to the north edge", die[3] - max(box[4] for box in north)))
    spine = min(box[2] for box in north) - max(box[4] for box in south)

    failures = []
    lines.append("Plain top channels, partition outlines against each other and the die edge")
    lines.append("")
    lines.append(f"{'Channel':36} {'Width (um)':>11}")
    for label, value in channels:
        lines.append(f"{label:36} {value:11.3f}")
        if value < 0:
            failures.append(f"{label}: partitions overlap by {-value:.3f} um")
        elif value > CHANNEL_LIMIT_UM:
            failures.append(f"{label}: {value:.3f} um is above {CHANNEL_LIMIT_UM:g} um")
    lines.append(f"{'spine (top logic, not a channel)':36} {spine:11.3f}")
    lines.append(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, partition {width:.3f} x {height:.3f} um")
    return failures


# ==================================================================
# IR drop split between the levels
# ==================================================================


def ir_drops(path):
    report = read_json(path)
    check = report.get("checks", {}).get("ir")
    if not check:
        raise CheckError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].split("/", 1)[1]
        found = re.match(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV", item["text"])
        if item["status"] == "error" or not found:
            raise CheckError(f"{path}: {item['name']} has no drop ({item['text']})")
        drops[rail] = (float(found.group(1)), float(found.group(3)), float(found.group(2)), item["status"])
    if not drops:
        raise CheckError(f"{path}: the ir check gives no drop per rail")
    return report.get("name", "?"), drops


def level_limit(path):
    try:
        limits = tomllib.loads(Path(path).read_text())
        return float(limits["limits"]["ir_drop_pct"])
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read limits.ir_drop_pct from {path}: {error}")


def check_ir(args, lines):
    port_name, port = ir_drops(args.port_report)
    top_name, top = ir_drops(args.top_report)
    port_limit = level_limit(args.port_limits)
    top_limit = level_limit(args.top_limits)
    failures = []
    if set(port) != set(top):
        failures.append(f"rails differ between the levels: {sorted(port)} and {sorted(top)}")

    lines.append("Static IR drop per rail and level, from each level's sign-off run")
    lines.append("")
    lines.append(f"{'Rail':6} {port_name + ' %':>12} {top_name + ' %':>12} {'Sum %':>7} {'Sum mV':>8} {'Limit %':>8}")
    for rail in sorted(set(port) & set(top)):
        share = port[rail][0] + top[rail][0]
        volts = port[rail][1] + top[rail][1]
        lines.append(f"{rail:6} {port[rail][0]:12.3f} {top[rail][0]:12.3f} {share:7.3f} {volts:8.2f} {RAIL_LIMIT_PCT:8.1f}")
        if share > RAIL_LIMIT_PCT:
            failures.append(f"{rail}: {share:.3f}% over both levels is above {RAIL_LIMIT_PCT:g}%")
    lines.append("")
    lines.append(f"Level limits: {port_name} {port_limit:g}%, {top_name} {top_limit:g}%, "
                 f"together {port_limit + top_limit:g}% of {RAIL_LIMIT_PCT:g}%")
    for name, drops in ((port_name, port), (top_name, top)):
        judged = ", ".join(f"{rail} {status}" for rail, (_, _, _, status) in sorted(drops.items()))
        lines.append(f"Sign-off verdict of {name}: {judged}")
    if port_limit + top_limit > RAIL_LIMIT_PCT:
        failures.append(f"the level limits add to {port_limit + top_limit:g}%, above {RAIL_LIMIT_PCT:g}%")
    return failures


# ==================================================================
# Main
# ==================================================================


def main():
    parser = argparse.ArgumentParser(description="Hold the levels to the targets that sign-off does not measure.")
    commands = parser.add_subparsers(dest="command", required=True)

    vt = commands.add_parser("vt", help="SLVT share of cells per level and chip")
    vt.add_argument("--port-netlist", required=True)
    vt.add_argument("--top-netlist", required=True)

    utilization = commands.add_parser("utilization", help="routed partition utilization")
    utilization.add_argument("--port-report", required=True, help="report.json of the partition sign-off")

    channels = commands.add_parser("channels", help="plain channel widths of the top")
    channels.add_argument("--top-def", required=True)
    channels.add_argument("--port-lef", required=True)
    channels.add_argument("--port-count", type=int, default=8)

    ir = commands.add_parser("ir", help="IR drop of both levels per rail")
    ir.add_argument("--port-report", required=True)
    ir.add_argument("--top-report", required=True)
    ir.add_argument("--port-limits", required=True)
    ir.add_argument("--top-limits", required=True)

    for command in (vt, utilization, channels, ir):
        command.add_argument("--top", default="mbm_top")
        command.add_argument("--port-master", default="mbm_port")
        command.add_argument("--sram", default="fakeram_256x64")
        command.add_argument("--out", required=True, help="summary file")
    args = parser.parse_args()

    checks = {"vt": check_vt, "utilization": check_utilization, "channels": check_channels, "ir": check_ir}
    lines = []
    try:
        failures = checks[args.command](args, lines)
    except CheckError as error:
        failures = [f"cannot run: {error}"]

    lines.append("")
    lines.extend(f"FAIL {failure}" for failure in failures)
    lines.append(f"{args.command}: {'FAIL' if failures else 'PASS'}")
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
