#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan.py : outline, macro slots and pin positions per level
# ------------------------------------------------------------------

import argparse
import gzip
import json
import math
import re
import sys
from pathlib import Path

# ==================================================================
# Technology grid (ASAP7)
# ==================================================================

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.240

# Horizontal layers of the top's side-edge pins: track pitch, first
# track and pin width
SIDE_LAYERS = {
    "M4": (0.048, 0.012, 0.024),
    "M6": (0.064, 0.016, 0.032),
}

SRAM_MASTER = "fakeram_256x64"
SRAM_WIDTH = 16.720
SRAM_HEIGHT = 42.000

# Tap cell and spacing of the platform's tap script
TAP_MASTER_AREA = 0.108 * 0.270
TAP_DISTANCE = 25.0

# Flop masters of synthesis and their scan replacements
SCAN_SWAP = {
    "DFFHQNx1": "SDFHx1",
    "DFFHQNx2": "SDFHx2",
    "DFFHQNx3": "SDFHx3",
}

# ==================================================================
# Netlist area
# ==================================================================


def read_areas(libraries):
    areas = {}
    cell = None
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
                    cell = None
    return areas


def count_masters(netlist):
    counts = {}
    instance = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
    with open(netlist) as text:
        for line in text:
            found = instance.match(line)
            if found and found.group(1) not in keywords:
                counts[found.group(1)] = counts.get(found.group(1), 0) + 1
    return counts


def netlist_figures(netlist, libraries):
    areas = read_areas(libraries)
    counts = count_masters(netlist)
    missing = sorted(name for name in counts if name not in areas)
    if missing:
        sys.exit(f"floorplan.py: no area for {', '.join(missing[:5])}")
    cells = 0
    cell_area = 0.0
    macros = 0
    macro_area = 0.0
    flops = 0
    scan_area = 0.0
    for name, count in counts.items():
        if name == SRAM_MASTER:
            macros += count
            macro_area += count * SRAM_WIDTH * SRAM_HEIGHT
            continue
        cells += count
        cell_area += count * areas[name]
        stem, _, flavor = name.partition("_ASAP7_75t_")
        if stem in SCAN_SWAP:
            flops += count
            scan_name = f"{SCAN_SWAP[stem]}_ASAP7_75t_{flavor}"
            scan_area += count * (areas[scan_name] - areas[name])
    return {
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "flops": flops,
        "scan_area_um2": round(scan_area, 1),
        "macros": macros,
        "macro_area_um2": round(macro_area, 1),
    }


# ==================================================================
# Helpers
# ==================================================================


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def m5_track(x):
    return round(M5_OFFSET + round((x - M5_OFFSET) / M5_PITCH) * M5_PITCH, 4)


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def spread(names, start, end, pitch_tracks=None):
    """Positions on M5 tracks from start to end, evenly or at a fixed pitch."""
    if pitch_tracks is None:
        step = (end - start) / (len(names) + 1)
        pitch_tracks = max(2, math.floor(step / M5_PITCH))
    pitch = pitch_tracks * M5_PITCH
    span = pitch * (len(names) - 1)
    first = m5_track(start + ((end - start) - span) / 2)
    return {name: round(first + index * pitch, 4) for index, name in enumerate(names)}


# ==================================================================
# Partition mbm_port
# ==================================================================

PORT_UTILIZATION = 0.56
PORT_ASPECT = 0.5
# Cell area grew 19% from the scan netlist to the first routed partition
# at depth 6, most of it in hold buffers.
PORT_GROWTH = 1.20
PORT_MARGIN = 2.16
PORT_HEIGHT_GRID = 8 * ROW_HEIGHT
# Core of the frozen outline (156.6 x 79.92 um die). Later netlists change
# the derived size by a site or two, which would move every pin and macro.
PORT_CORE = (152.28, 75.6)
BANK_CHANNEL = 16.0
MACRO_KEEPOUT = 0.5
MOUTH_DEPTH = 4.32

LINK_PINS = (
    ["link_rx_valid", "link_rx_ready"] + bus("link_rx_flit", 128) + bus("link_rx_credit", 3)
    + bus("link_tx_flit", 128) + ["link_tx_valid", "link_tx_credit"]
)

# West to east along the spine. The arbitration pins stand in one cluster
# around the clock pin, the point of the spine edge nearest the arbiter at
# the die centre, with the spare inputs west of it and the spare outputs
# east of it. The flit buses and the slow pins take the rest of the edge.
SPINE_WEST = (
    bus("cfg_retry_limit", 4) + bus("cfg_backoff", 8) + bus("cfg_ring_size", 7)
    + ["cfg_spill_enable", "status_flit_error", "status_ring_busy"]
    + ["rst", "rst_n", "scan_en", "test_mode"]
    + bus("head_req_flit", 128)
    + bus("head_fwd_flit", 64)
)
SPINE_CENTRE_WEST = bus("spare_in", 4) + [
    "slot_grant", "slot_used", "slot_return",
    "spill_valid", "spill_grant", "outcome_valid", "outcome_block",
    "head_req_epoch", "head_req_next_valid", "head_req_valid", "grant_req",
]
SPINE_CENTRE_EAST = [
    "grant_fwd", "head_fwd_valid", "head_fwd_next_valid",
    "grant_rsp", "head_rsp_valid", "head_rsp_next_valid",
] + bus("spare_out", 4)
SPINE_EAST = (
    bus("head_fwd_flit", 128)[64:]
    + bus("head_rsp_flit", 128)
    + ["refill_valid", "refill_credit"] + bus("refill_kind", 2)
    + bus("refill_flit", 128)
)
SPINE_CENTRE_TRACKS = 4
PORT_SCAN_CHAINS = 4


def with_scan_pins(names, chains):
    """Chain ends at the middle of each quarter, where the stitch starts and ends each chain."""
    names = list(names)
    share = len(names) / len(chains)
    for index, chain in reversed(list(enumerate(chains))):
        at = round((index + 0.5) * share)
        names[at:at] = [f"scan_in[{chain}]", f"scan_out[{chain}]"]
    return names


def port_outline(figures):
    scan_cells = figures["cell_area_um2"] + figures["scan_area_um2"]
    routed_cells = scan_cells * PORT_GROWTH
    first_core = (routed_cells + figures["macro_area_um2"]) / PORT_UTILIZATION
    width = math.sqrt(first_core / PORT_ASPECT)
    rows = width * PORT_ASPECT / ROW_HEIGHT
    taps = math.ceil(rows) * (math.ceil(width / TAP_DISTANCE) + 2) * TAP_MASTER_AREA
    core_area = (routed_cells + taps + figures["macro_area_um2"]) / PORT_UTILIZATION

    # The height is a multiple of 8 rows (2.16 um), which is also a multiple
    # of the M4 pitch, so SRAMs flush with the north core edge have their
    # pins on track.
    width = snap(math.sqrt(core_area / PORT_ASPECT), SITE_WIDTH)
    height = snap(core_area / width, PORT_HEIGHT_GRID)

    # Both banks and their channels must fit with room for the middle units.
    least_width = 4 * SRAM_WIDTH + 2 * BANK_CHANNEL + 30.0
    if width < least_width:
        width = snap(least_width, SITE_WIDTH)
        height = snap(core_area / width, PORT_HEIGHT_GRID)
    if height < SRAM_HEIGHT + 20.0:
        sys.exit(f"floorplan.py: core {width} x {height} um leaves no look-ahead band")

    derived = (width, height)
    if abs(width * height / (PORT_CORE[0] * PORT_CORE[1]) - 1) > 0.02:
        sys.exit(f"floorplan.py: derived core {width} x {height} um is off the fixed outline")
    width, height = PORT_CORE

    return {
        "derived_core_um": list(derived),
        "scan_cell_area_um2": round(scan_cells, 1),
        "routed_cell_area_um2": round(routed_cells, 1),
        "tap_area_um2": round(taps, 1),
        "core_area_um2": round(width * height, 1),
        "core_width_um": width,
        "core_height_um": height,
    }


def port_floorplan(figures):
    outline = port_outline(figures)
    width = outline["core_width_um"]
    height = outline["core_height_um"]
    margin = PORT_MARGIN
    die = [0.0, 0.0, round(width + 2 * margin, 4), round(height + 2 * margin, 4)]
    core = [margin, margin, round(margin + width, 4), round(margin + height, 4)]

    # Banks
    # The SRAM pins lie on its west edge in R0, so the west macro of each bank
    # is mirrored (MY) to face its partner across the channel.
    top = round(core[3] - SRAM_HEIGHT, 4)
    bank0_west = core[0]
    bank0_east = round(bank0_west + SRAM_WIDTH + BANK_CHANNEL, 4)
    bank1_east = round(core[2] - SRAM_WIDTH, 4)
    bank1_west = round(bank1_east - BANK_CHANNEL - SRAM_WIDTH, 4)
    macros = [
        {"slot": "bank0_west", "bank": 0, "x": bank0_west, "y": top, "orient": "MY"},
        {"slot": "bank0_east", "bank": 0, "x": bank0_east, "y": top, "orient": "R0"},
        {"slot": "bank1_west", "bank": 1, "x": bank1_west, "y": top, "orient": "MY"},
        {"slot": "bank1_east", "bank": 1, "x": bank1_east, "y": top, "orient": "R0"},
    ]

    # Channel mouths
    # The read data of each bank leaves its channel southward, so the strip
    # below the mouth is kept free of logic, with room for repair buffers.
    mouths = []
    channels = []
    for bank, west in ((0, bank0_west), (1, bank1_west)):
        left = round(west + SRAM_WIDTH, 4)
        right = round(left + BANK_CHANNEL, 4)
        mouths.append({
            "bank": bank,
            "box": [left, round(top - MOUTH_DEPTH, 4), right, top],
        })
        # The bank's address, control and data registers are held in its
        # channel, inside the row cut of both macros.
        channels.append({
            "bank": bank,
            "box": [round(left + MACRO_KEEPOUT, 4), top, round(right - MACRO_KEEPOUT, 4), core[3]],
        })

    # Link pins in the middle third of the north edge, three tracks apart
    third = die[2] / 3
    north = spread(LINK_PINS, third, 2 * third, pitch_tracks=3)

    # Spine pins along the south edge, with the clock at its centre and the
    # arbitration cluster on either side of it
    centre = m5_track(die[2] / 2)
    pitch = SPINE_CENTRE_TRACKS * M5_PITCH
    cluster = {}
    for index, name in enumerate(reversed(SPINE_CENTRE_WEST)):
        cluster[name] = round(centre - (index + 1) * pitch, 4)
    for index, name in enumerate(SPINE_CENTRE_EAST):
        cluster[name] = round(centre + (index + 1) * pitch, 4)
    cluster_west = centre - (len(SPINE_CENTRE_WEST) + 1) * pitch
    cluster_east = centre + (len(SPINE_CENTRE_EAST) + 1) * pitch

    # Scan chains take the core in strips from west to east, each starting
    # and ending at the spine edge, so each chain's pins stand in the middle
    # of its strip.
    half = PORT_SCAN_CHAINS // 2
    west = spread(with_scan_pins(SPINE_WEST, range(half)), core[0], cluster_west)
    east = spread(with_scan_pins(SPINE_EAST, range(half, PORT_SCAN_CHAINS)), cluster_east, core[2])

    pins = {}
    for name, x in north.items():
        pins[name] = {"edge": "north", "layer": "M5", "x": x, "y": die[3]}
    for name, x in {**west, **cluster, **east}.items():
        pins[name] = {"edge": "south", "layer": "M5", "x": x, "y": 0.0}
    pins["clk"] = {"edge": "south", "layer": "M5", "x": centre, "y": 0.0}

    return {
        "level": "mbm_port",
        "units": "um",
        "figures": {**figures, **outline},
        "die": die,
        "core": core,
        "macro_master": SRAM_MASTER,
        "macro_size_um": [SRAM_WIDTH, SRAM_HEIGHT],
        "macros": macros,
        "macro_keepout_um": MACRO_KEEPOUT,
        "mouths": mouths,
        "channels": channels,
        "pin_size": [PIN_WIDTH, PIN_DEPTH],
        "pins": pins,
    }


# ==================================================================
# Top level mbm_top
# ==================================================================

TOP_PORTS = 8
TOP_COLUMNS = 4
TOP_CHANNEL = 6.0
TOP_EDGE_X = 10.0
TOP_EDGE_Y = 6.0
TOP_EDGE_LIMIT = 12.0
TOP_SPINE = 46.0           # set by the horizontal tracks of the top's global route
TOP_CORE_MARGIN = 1.08
TOP_SIDE_TRACKS = 6

# Partition origins sit on both the site grid and the M5 pitch, so that the
# top's link pins share tracks with the partition's pins.
TOP_ORIGIN_GRID = 0.432

TOP_WEST_NORTH = (
    bus("apb_paddr", 12) + ["apb_psel", "apb_penable", "apb_pwrite"]
    + bus("apb_pwdata", 32) + bus("apb_prdata", 32) + ["apb_pready", "apb_pslverr"]
    + ["pclk", "presetn", "rst_n"]
)
TOP_WEST_SPINE = (
    ["dispatch_req_valid", "dispatch_req_ready", "dispatch_req_block", "dispatch_slot_release"]
    + bus("dispatch_req_flit", 128)
    + ["dispatch_rsp_valid", "dispatch_rsp_ready"] + bus("dispatch_rsp_flit", 128)
)
TOP_WEST_SOUTH = ["scan_en", "test_mode"] + bus("scan_in", 37) + bus("scan_out", 37)
TOP_EAST = (
    bus("axi_awid", 4) + bus("axi_awaddr", 32) + bus("axi_awlen", 8) + bus("axi_awsize", 3)
    + bus("axi_awburst", 2) + ["axi_awvalid", "axi_awready"]
    + bus("axi_wdata", 128) + bus("axi_wstrb", 16) + ["axi_wlast", "axi_wvalid", "axi_wready"]
    + bus("axi_bid", 4) + bus("axi_bresp", 2) + ["axi_bvalid", "axi_bready"]
    + bus("axi_arid", 4) + bus("axi_araddr", 32) + bus("axi_arlen", 8) + bus("axi_arsize", 3)
    + bus("axi_arburst", 2) + ["axi_arvalid", "axi_arready"]
    + bus("axi_rid", 4) + bus("axi_rdata", 128) + bus("axi_rresp", 2)
    + ["axi_rlast", "axi_rvalid", "axi_rready"]
)


def side_slots(low, high):
    """Pin slots on a side edge from low to high, six tracks apart on M4 and on M6."""
    slots = []
    for layer, (pitch, offset, _) in SIDE_LAYERS.items():
        step = TOP_SIDE_TRACKS * pitch
        y = offset + math.ceil((low - offset) / pitch - 1e-6) * pitch
        while y <= high + 1e-6:
            slots.append((round(y, 4), layer))
            y += step
    return sorted(slots)


def side_field(names, centre, low, high):
    """The slots nearest the centre, taken in height order by the names in turn."""
    slots = sorted(side_slots(low, high), key=lambda slot: (abs(slot[0] - centre), slot[1]))
    if len(slots) < len(names):
        sys.exit(f"floorplan.py: {len(names)} side pins and {len(slots)} slots")
    return dict(zip(names, sorted(slots[:len(names)])))


def top_floorplan(figures, partition_plan, expected, port_area):
    partition = json.loads(Path(partition_plan).read_text())
    port_width = partition["die"][2] - partition["die"][0]
    port_height = partition["die"][3] - partition["die"][1]

    # Outline
    # Four columns of partitions with channels between them, two rows on
    # either side of the spine, and the edge margins around both.
    pitch = math.ceil((port_width + TOP_CHANNEL) / TOP_ORIGIN_GRID - 1e-6) * TOP_ORIGIN_GRID
    width = (TOP_COLUMNS - 1) * pitch + port_width + 2 * TOP_EDGE_X
    height = 2 * port_height + TOP_SPINE + 2 * TOP_EDGE_Y
    width = snap(width + TOP_ORIGIN_GRID / 2, TOP_ORIGIN_GRID)
    height = snap(height + ROW_HEIGHT / 2, ROW_HEIGHT)
    die = [0.0, 0.0, width, height]

    # Partitions
    # The north row stands R0 with its link edge north. The south row is
    # mirrored about the x axis, which puts its link edge south and keeps
    # the pin order from west to east.
    west_x = snap(TOP_EDGE_X, TOP_ORIGIN_GRID)
    south_y = snap(TOP_EDGE_Y, ROW_HEIGHT)
    north_y = snap(height - TOP_EDGE_Y - port_height, ROW_HEIGHT)
    partitions = []
    for index in range(TOP_PORTS):
        column = index % TOP_COLUMNS
        north = index < TOP_COLUMNS
        x = round(west_x + column * pitch, 4)
        partitions.append({
            "name": f"u_port{index}",
            "x": x,
            "y": north_y if north else south_y,
            "orient": "R0" if north else "MX",
            "box": [x, north_y if north else south_y,
                    round(x + port_width, 4), round((north_y if north else south_y) + port_height, 4)],
        })

    # Rows also stand in the edge margins, so that the port buffers sit next
    # to their pins and not in the spine.
    core_x = snap(TOP_CORE_MARGIN, SITE_WIDTH)
    core_y = snap(TOP_CORE_MARGIN, ROW_HEIGHT)
    core = [core_x, core_y, round(width - core_x, 4), round(height - core_y, 4)]
    spine = [west_x, round(south_y + port_height, 4), partitions[TOP_COLUMNS - 1]["box"][2], north_y]

    margins = {
        "west": partitions[0]["x"],
        "east": round(width - partitions[TOP_COLUMNS - 1]["box"][2], 4),
        "south": south_y,
        "north": round(height - partitions[0]["box"][3], 4),
    }
    channels = [round(partitions[column + 1]["x"] - partitions[column]["box"][2], 4)
                for column in range(TOP_COLUMNS - 1)]
    for side, margin in margins.items():
        if margin > TOP_EDGE_LIMIT:
            sys.exit(f"floorplan.py: {side} margin {margin} um is above {TOP_EDGE_LIMIT} um")
    for channel in channels:
        if channel > TOP_EDGE_LIMIT or channel < TOP_CHANNEL:
            sys.exit(f"floorplan.py: channel of {channel} um")

    # Link pins
    # Each link pin of the top stands over its partition pin, on the same
    # track, on the edge that the partition's link edge faces.
    pins = {}
    for index, slot in enumerate(partitions):
        north = index < TOP_COLUMNS
        for name, pin in partition["pins"].items():
            if not name.startswith("link_"):
                continue
            top_name = f"link{index}_{name[len('link_'):]}"
            pins[top_name] = {
                "edge": "north" if north else "south",
                "layer": "M5",
                "x": round(slot["x"] + pin["x"], 4),
                "y": height if north else 0.0,
            }

    # Clock in the channel between ports 1 and 2
    clock_x = m5_track((partitions[1]["box"][2] + partitions[2]["x"]) / 2)
    pins["clk"] = {"edge": "north", "layer": "M5", "x": clock_x, "y": height}

    # West edge: dispatch across the spine, APB north of it, test south of it
    # Side pins stand six tracks apart on M4 and on M6, the closest that
    # pin placement keeps them, so that both horizontal layers carry the
    # buses from the edge. The dispatch field takes the slots nearest the
    # spine centre.
    spine_y = (spine[1] + spine[3]) / 2
    dispatch = side_field(TOP_WEST_SPINE, spine_y, core[1], core[3])
    for name, (y, layer) in dispatch.items():
        pins[name] = {"edge": "west", "layer": layer, "x": 0.0, "y": y}
    field_low = min(y for y, _ in dispatch.values())
    field_high = max(y for y, _ in dispatch.values())
    west = {}
    west.update(spread(TOP_WEST_NORTH, field_high + 2.0, core[3]))
    west.update(spread(TOP_WEST_SOUTH, core[1], field_low - 2.0))
    for name, y in west.items():
        pins[name] = {"edge": "west", "layer": "M4", "x": 0.0, "y": y}

    # East edge: the AXI4 port centred on the spine. It has more pins than
    # the spine has slots, so the rest stand beside ports 3 and 7.
    for name, (y, layer) in side_field(TOP_EAST, spine_y, core[1], core[3]).items():
        pins[name] = {"edge": "east", "layer": layer, "x": width, "y": y}

    # Pin slots for the AXI4 port of the revised floorplan, in the eastern
    # third of the south edge, are kept free of every pin but the links.
    reserved = [round(2 * width / 3, 4), core[2]]
    for name, pin in pins.items():
        if pin["edge"] == "south" and reserved[0] <= pin["x"] <= reserved[1] and not name.startswith("link"):
            sys.exit(f"floorplan.py: {name} stands in the reserved south slots")

    # Pin check
    placed = set(pins)
    if expected and placed != expected:
        missing = sorted(expected - placed)
        extra = sorted(placed - expected)
        sys.exit(f"floorplan.py: pins missing {missing[:8]} extra {extra[:8]}")
    slots = {}
    for name, pin in pins.items():
        key = (pin["edge"], pin["layer"], pin["x"] if pin["edge"] in ("north", "south") else pin["y"])
        if key in slots:
            sys.exit(f"floorplan.py: {name} and {slots[key]} share one slot")
        slots[key] = name

    # Signal keep-out on M7 over ports 6 and 7, for the revised AXI4 route
    m7_keepout = [slot["box"] for slot in partitions if slot["name"] in ("u_port6", "u_port7")]

    own_area = figures["cell_area_um2"] - TOP_PORTS * port_area
    spine_area = (spine[2] - spine[0]) * (spine[3] - spine[1])
    outline = {
        "cells": figures["cells"] - TOP_PORTS,
        "cell_area_um2": round(own_area, 1),
        "flops": figures["flops"],
        "scan_area_um2": figures["scan_area_um2"],
        "partition_um": [port_width, port_height],
        "die_width_um": width,
        "die_height_um": height,
        "core_width_um": round(core[2] - core[0], 4),
        "core_height_um": round(core[3] - core[1], 4),
        "spine_height_um": round(spine[3] - spine[1], 4),
        "spine_utilization_pct": round(100 * (own_area + figures["scan_area_um2"]) / spine_area, 1),
        "margins_um": margins,
        "channels_um": channels,
    }
    return {
        "level": "mbm_top",
        "units": "um",
        "figures": outline,
        "die": die,
        "core": core,
        "partition_master": partition.get("level", "mbm_port"),
        "partitions": partitions,
        "spine": spine,
        "m7_keepout": m7_keepout,
        "reserved_south": reserved,
        "pin_size": [PIN_WIDTH, PIN_DEPTH],
        "pin_widths": {"M5": PIN_WIDTH, **{layer: width for layer, (_, _, width) in SIDE_LAYERS.items()}},
        "pins": pins,
    }


def write_top_tcl(plan, path):
    def box(values):
        return "{" + " ".join(str(value) for value in values) + "}"

    lines = [f"set floorplan_die {box(plan['die'])}",
             f"set floorplan_core {box(plan['core'])}",
             f"set floorplan_spine {box(plan['spine'])}",
             f"set floorplan_partition_master {plan['partition_master']}",
             f"set floorplan_pin_size {box(plan['pin_size'])}",
             "set floorplan_pin_widths {" + " ".join(f"{layer} {width}" for layer, width
                                                     in sorted(plan["pin_widths"].items())) + "}",
             "set floorplan_partitions {"]
    for slot in plan["partitions"]:
        lines.append(f"    {{{slot['name']} {slot['x']} {slot['y']} {slot['orient']}}}")
    lines.append("}")
    lines.append("set floorplan_m7_keepout {" + " ".join(box(item) for item in plan["m7_keepout"]) + "}")
    lines.append("set floorplan_pins {")
    for name, pin in sorted(plan["pins"].items(), key=lambda item: (item[1]["edge"], item[1]["x"], item[1]["y"])):
        lines.append(f"    {{{name} {pin['edge']} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")
    die, core = plan["die"], plan["core"]
    (path.parent / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(str(value) for value in die)}\n"
        f"export CORE_AREA = {' '.join(str(value) for value in core)}\n")


# ==================================================================
# Output
# ==================================================================


def check_pins(plan, expected):
    placed = set(plan["pins"])
    if expected and placed != expected:
        missing = sorted(expected - placed)
        extra = sorted(placed - expected)
        sys.exit(f"floorplan.py: pins missing {missing[:8]} extra {extra[:8]}")
    positions = {}
    for name, pin in plan["pins"].items():
        key = (pin["edge"], pin["x"])
        if key in positions:
            sys.exit(f"floorplan.py: {name} and {positions[key]} share one slot")
        positions[key] = name


def netlist_ports(netlist):
    ports = set()
    declaration = re.compile(r"^\s*(input|output)\s*(\[(\d+):(\d+)\])?\s*([\w\s,]+);")
    with open(netlist) as text:
        for line in text:
            found = declaration.match(line)
            if not found:
                continue
            for name in found.group(5).replace(" ", "").split(","):
                if found.group(2):
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports.add(f"{name}[{bit}]")
                else:
                    ports.add(name)
    return ports


def write_tcl(plan, path):
    lines = [f"set floorplan_die {{{' '.join(str(v) for v in plan['die'])}}}",
             f"set floorplan_core {{{' '.join(str(v) for v in plan['core'])}}}",
             f"set floorplan_macro_master {plan['macro_master']}",
             f"set floorplan_macro_keepout {plan['macro_keepout_um']}",
             f"set floorplan_pin_size {{{' '.join(str(v) for v in plan['pin_size'])}}}",
             "set floorplan_macros {"]
    for macro in plan["macros"]:
        lines.append(f"    {{{macro['slot']} {macro['bank']} {macro['x']} {macro['y']} {macro['orient']}}}")
    lines.append("}")
    lines.append("set floorplan_mouths {")
    for mouth in plan["mouths"]:
        lines.append(f"    {{{mouth['bank']} {{{' '.join(str(v) for v in mouth['box'])}}}}}")
    lines.append("}")
    lines.append("set floorplan_channels {")
    for channel in plan["channels"]:
        lines.append(f"    {{{channel['bank']} {{{' '.join(str(v) for v in channel['box'])}}}}}")
    lines.append("}")
    lines.append("set floorplan_pins {")
    for name, pin in sorted(plan["pins"].items(), key=lambda item: (item[1]["edge"], item[1]["x"])):
        lines.append(f"    {{{name} {pin['edge']} {pin['layer']} {pin['x']} {pin['y']}}}")
    lines.append("}")
    path.write_text("\n".join(lines) + "\n")
    (path.parent / "floorplan.mk").write_text(
        f"export DIE_AREA  = {' '.join(str(value) for value in plan['die'])}\n"
        f"export CORE_AREA = {' '.join(str(value) for value in plan['core'])}\n")


LEVELS = {"mbm_port": port_floorplan, "mbm_top": top_floorplan}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", required=True, nargs="+")
    parser.add_argument("--out", required=True, help="folder for floorplan.json, .tcl and .mk")
    parser.add_argument("--partition", help="floorplan.json of mbm_port, for the top level")
    args = parser.parse_args()

    figures = netlist_figures(args.netlist, args.libs)
    if args.level == "mbm_top":
        if not args.partition:
            sys.exit("floorplan.py: mbm_top needs --partition")
        port_area = read_areas([lib for lib in args.libs if "mbm_port" in lib]).get("mbm_port", 0.0)
        plan = top_floorplan(figures, args.partition, netlist_ports(args.netlist), port_area)
        writer = write_top_tcl
    else:
        plan = LEVELS[args.level](figures)
        check_pins(plan, netlist_ports(args.netlist))
        writer = write_tcl

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    writer(plan, out / "floorplan.tcl")
    outline = plan["figures"]
    print(f"{args.level}: {outline['cells']} cells, {outline['cell_area_um2']} um2, "
          f"core {outline['core_width_um']} x {outline['core_height_um']} um")


if __name__ == "__main__":
    main()
