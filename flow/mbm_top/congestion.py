#!/usr/bin/env python3
# ------------------------------------------------------------------
# congestion.py : routing usage of the top by region and layer
# ------------------------------------------------------------------

import argparse
import json
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict
from pathlib import Path

# ==================================================================
# Routing layers of the top (ASAP7)
# ==================================================================

PITCH = {"M2": 0.036, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")
# The partitions keep M1 to M6 for themselves.
PARTITION_LAYERS = ("M2", "M3", "M4", "M5", "M6")
DBU = 1000


# ==================================================================
# Guides
# ==================================================================


def read_guides(path):
    """Guide boxes by layer, as (x1, y1, x2, y2) in database units."""
    boxes = defaultdict(list)
    with open(path) as text:
        for line in text:
            fields = line.split()
            if len(fields) == 5 and fields[4] in PITCH:
                x1, y1, x2, y2 = (int(value) for value in fields[:4])
                boxes[fields[4]].append((x1, y1, x2, y2))
    return boxes


def gcell_size(boxes):
    sizes = Counter()
    for layer_boxes in boxes.values():
        for x1, y1, x2, y2 in layer_boxes[:20000]:
            sizes[min(x2 - x1, y2 - y1)] += 1
    return sizes.most_common(1)[0][0]


def edge_usage(boxes, gcell, columns, rows):
    """Wires across each gcell edge, per layer, along the layer's direction."""
    usage = {}
    for layer, layer_boxes in boxes.items():
        grid = [[0] * columns for _ in range(rows)]
        horizontal = layer in HORIZONTAL
        for x1, y1, x2, y2 in layer_boxes:
            if horizontal:
                first, last = x1 // gcell, (x2 - 1) // gcell
                row = y1 // gcell
                if last > first and 0 <= row < rows:
                    for column in range(first, min(last, columns - 1)):
                        grid[row][column] += 1
            else:
                first, last = y1 // gcell, (y2 - 1) // gcell
                column = x1 // gcell
                if last > first and 0 <= column < columns:
                    for row in range(first, min(last, rows - 1)):
                        grid[row][column] += 1
        usage[layer] = grid
    return usage


# ==================================================================
# Capacity and regions
# ==================================================================


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def regions(plan):
    """Named areas of the top, checked in order."""
    width = plan["die"][2]
    spine = plan["spine"]
    parts = [slot["box"] for slot in plan["partitions"]]
    west_field = [0.0, spine[1], parts[0][0] + 30.0, spine[3]]
    east_field = [parts[3][2] - 30.0, spine[1], width, spine[3]]
    named = [("partitions", box) for box in parts]
    named += [("west end of spine", west_field), ("east end of spine", east_field)]
    centre = width / 2
    named.append(("spine centre (60 um)", [centre - 30.0, spine[1], centre + 30.0, spine[3]]))
    named.append(("spine, other", spine))
    named.append(("west edge margin", [0.0, 0.0, parts[0][0], plan["die"][3]]))
    named.append(("east edge margin", [parts[3][2], 0.0, width, plan["die"][3]]))
    named.append(("channels and north/south margins", plan["die"]))
    return named


def region_of(named, x, y):
    for name, box in named:
        if inside(box, x, y):
            return name
    return "outside"


# ==================================================================
# Picture
# ==================================================================


def colour(ratio):
    """Blue to green to yellow to red for 0, 0.5, 0.75 and 1.0 of the tracks."""
    stops = [(0.0, (20, 30, 90)), (0.5, (30, 150, 60)), (0.75, (230, 210, 40)), (1.0, (220, 30, 30))]
    if ratio >= 1.0:
        return (255, 0, 255) if ratio > 1.0 else stops[-1][1]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


# ==================================================================
# Report
# ==================================================================


def main():
    parser = argparse.ArgumentParser(description="Routing usage of the top by region and layer")
    parser.add_argument("--guides", required=True, help="route guides of a global route")
    parser.add_argument("--plan", required=True, help="floorplan.json of the top")
    parser.add_argument("--report", required=True)
    parser.add_argument("--picture", help="PNG map of the horizontal layers")
    parser.add_argument("--overflow", help="congestion report of the same route, drawn in white")
    parser.add_argument("--straps", nargs=4, type=float, metavar=("PITCH", "OFFSET", "WIDTH", "SPACING"),
                        help="M9 supply straps, to count overflow in the columns under them")
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    plan = json.loads(Path(args.plan).read_text())
    boxes = read_guides(args.guides)
    if not boxes:
        sys.exit(f"congestion.py: no guides in {args.guides}")
    gcell = gcell_size(boxes)
    width, height = plan["die"][2], plan["die"][3]
    columns = int(round(width * DBU)) // gcell + 1
    rows = int(round(height * DBU)) // gcell + 1
    usage = edge_usage(boxes, gcell, columns, rows)
    named = regions(plan)
    parts = [slot["box"] for slot in plan["partitions"]]

    # Tracks of one gcell edge, real and after the adjustment
    size_um = gcell / DBU
    tracks = {layer: size_um / PITCH[layer] for layer in PITCH}

    table = defaultdict(lambda: {"edges": 0, "used": 0, "max": 0, "over_real": 0})
    ratio_map = [[None] * columns for _ in range(rows)]
    for row in range(rows):
        y = (row + 0.5) * size_um
        for column in range(columns):
            x = (column + 0.5) * size_um
            if x > width or y > height:
                continue
            region = region_of(named, x, y)
            in_partition = region == "partitions"
            used_h = 0
            cap_h = 0.0
            for layer in PITCH:
                if in_partition and layer in PARTITION_LAYERS:
                    continue
                wires = usage.get(layer, [[0] * columns] * rows)[row][column]
                entry = table[(region, layer)]
                entry["edges"] += 1
                entry["used"] += wires
                entry["max"] = max(entry["max"], wires)
                if wires > int(tracks[layer]):
                    entry["over_real"] += 1
                if layer in HORIZONTAL:
                    used_h += wires
                    cap_h += tracks[layer]
            if not in_partition and cap_h:
                ratio_map[row][column] = used_h / cap_h

    # Wires along the spine at cuts across it
    spine = plan["spine"]
    cuts = [round(parts[0][0] + 20.0, 1), round(width / 4, 1), round(width / 2, 1),
            round(3 * width / 4, 1), round(parts[3][2] - 20.0, 1)]
    cut_lines = []
    first_row = int(spine[1] * DBU) // gcell
    last_row = int(spine[3] * DBU) // gcell
    spine_rows = last_row - first_row
    for cut in cuts:
        column = int(cut * DBU) // gcell
        counts = {layer: sum(usage.get(layer, [[0] * columns] * rows)[row][column]
                             for row in range(first_row, last_row)) for layer in HORIZONTAL}
        capacity = {layer: int(spine_rows * tracks[layer]) for layer in HORIZONTAL}
        cut_lines.append((cut, counts, capacity))

    lines = []
    if args.title:
        lines.append(args.title)
    lines.append(f"guides {args.guides}")
    lines.append(f"die {width} x {height} um, spine {spine[1]} to {spine[3]} um "
                 f"({round(spine[3] - spine[1], 2)} um), gcell {size_um} um")
    lines.append("")
    lines.append("Wires across the spine at each cut, against its real tracks")
    lines.append(f"{'x (um)':>8}  " + "  ".join(f"{layer:>12}" for layer in HORIZONTAL) + f"  {'total':>12}")
    for cut, counts, capacity in cut_lines:
        cells = "  ".join(f"{counts[layer]:>5} / {capacity[layer]:<5}" for layer in HORIZONTAL)
        lines.append(f"{cut:>8}  {cells}  {sum(counts.values()):>5} / {sum(capacity.values()):<5}")
    lines.append("")
    lines.append("Wires across one gcell edge by region and layer, from the guides")
    lines.append(f"{'region':<34} {'layer':<5} {'tracks':>6} {'mean':>6} {'max':>4} {'>tracks':>8}")
    for name in dict.fromkeys(name for name, _ in named):
        for layer in PITCH:
            entry = table.get((name, layer))
            if not entry or not entry["edges"]:
                continue
            mean = entry["used"] / entry["edges"]
            lines.append(f"{name:<34} {layer:<5} {int(tracks[layer]):>6} {mean:>6.2f} {entry['max']:>4} "
                         f"{entry['over_real']:>8}")
    over_real = sum(entry["over_real"] for key, entry in table.items() if key[0] != "partitions")
    edges = []
    if args.overflow:
        found = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)",
                           Path(args.overflow).read_text())
        edges = [((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2) for x1, y1, x2, y2 in found]
    if edges:
        lines.append("")
        lines.append(f"gcell edges in the congestion report: {len(edges)}")
        by_region = Counter(region_of(named, x, y) for x, y in edges)
        for name, count in by_region.most_common():
            lines.append(f"  {name:<34} {count:>6}")
        if args.straps:
            pitch, offset, strap, spacing = args.straps
            reach = 0.6
            under = 0
            for x, _ in edges:
                phase = (x - offset) % pitch
                if -reach <= phase <= strap + reach or strap + spacing - reach <= phase <= 2 * strap + spacing + reach:
                    under = under + 1
            share = 100.0 * (2 * strap + 4 * reach) / pitch
            lines.append(f"  within {reach} um of an M9 strap: {under} ({100.0 * under / len(edges):.0f}%, "
                         f"on {share:.0f}% of the width)")
    lines.append("")
    lines.append(f"gcell edges above their real tracks, from the guides: {over_real}")
    Path(args.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))

    if args.picture:
        overflow = {(int(y / size_um), int(x / size_um)) for x, y in edges}
        pixels = []
        for row in reversed(range(rows)):
            line = []
            for column in range(columns):
                ratio = ratio_map[row][column]
                if (row, column) in overflow:
                    line.append((255, 255, 255))
                else:
                    line.append((200, 200, 200) if ratio is None else colour(ratio))
            pixels.append(line)
        write_png(Path(args.picture), pixels, columns, rows)


if __name__ == "__main__":
    main()
