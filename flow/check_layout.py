#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_layout.py : placed layout against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

# Utilization is the specification's routed 56%. A placed layout may sit
# up to 10 points below it, since the tree, hold buffers and routing
# repair still add area, and a layout further below has too large a core.
UTILIZATION_LIMIT = {"mbm_port": 56.0}
UTILIZATION_ROOM = 10.0
SCAN_CHAIN_LIMIT = 2000
TOP_LAYER = "M6"

ORIENT_DEF = {"R0": "N", "MY": "FN", "MX": "FS", "R180": "S"}
BUFFER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7")
CLOCK_CELL = re.compile(r"^(BUF|INV|CKINV|ICG)\w*_ASAP7")


# ==================================================================
# Readers
# ==================================================================


def read_sizes(lefs):
    sizes = {}
    macro = None
    for path in lefs:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                macro = None
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip()
    return settings


def def_statements(text, section):
    found = re.search(rf"^{section}\s+\d+\s*;(.*?)^END {section}", text, re.S | re.M)
    if not found:
        return []
    return [item.strip() for item in found.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for item in def_statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        components[words[1]] = {
            "master": words[2],
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    pins = {}
    for item in def_statements(text, "PINS"):
        words = item.split()
        layer = re.search(r"\+\s*LAYER\s+(\w+)", item)
        place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        net = re.search(r"\+\s*NET\s+(\S+)", item)
        use = re.search(r"\+\s*USE\s+(\w+)", item)
        pins[words[1]] = {
            "use": use.group(1) if use else "SIGNAL",
            "net": net.group(1) if net else words[1],
            "layer": layer.group(1) if layer else None,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
        }

    nets = {}
    wire_layers = set()
    for item in def_statements(text, "NETS"):
        name = item.split()[1]
        head = item.split("+")[0]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        wire_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", item))

    supply_layers = set()
    for item in def_statements(text, "SPECIALNETS"):
        supply_layers.update(re.findall(r"(?:ROUTED|NEW|FIXED)\s+(\w+)", item))
        supply_layers.update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(\w+)", item))

    blockages = re.findall(r"-\s*PLACEMENT\s*\+\s*SOFT\s+RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                           text)
    blockages = [[float(value) / units for value in box] for box in blockages]

    rows = []
    for found in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = found.groups()
        rows.append([float(x) / units, float(y) / units,
                     (float(x) + int(count_x) * float(step_x)) / units, site])

    return {"die": die, "components": components, "pins": pins, "nets": nets, "rows": rows,
            "wire_layers": wire_layers, "supply_layers": supply_layers, "blockages": blockages}


# ==================================================================
# Checks
# ==================================================================


def layer_number(name):
    found = re.match(r"^M(\d+)$", name or "")
    return int(found.group(1)) if found else 99


def check_utilization(layout, plan, sizes, level, failures, figures):
    core = plan["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for name, component in layout["components"].items():
        master = component["master"]
        if master not in sizes:
            failures.append(f"no LEF size for {master}")
            return
        if master.startswith(("FILLER", "DECAP")):
            continue
        width, height = sizes[master]
        used += width * height
    utilization = 100.0 * used / core_area
    figures["utilization_pct"] = round(utilization, 2)
    limit = UTILIZATION_LIMIT[level]
    if utilization > limit:
        failures.append(f"utilization {utilization:.2f}% is above {limit}%")
    if utilization < limit - UTILIZATION_ROOM:
        failures.append(f"utilization {utilization:.2f}% is more than {UTILIZATION_ROOM} points below {limit}%")


def check_macros(layout, plan, sizes, settings, stage, failures, figures):
    slots = {(round(slot["x"], 3), round(slot["y"], 3)): slot for slot in plan["macros"]}
    macros = {name: item for name, item in layout["components"].items()
              if item["master"] == plan["macro_master"]}
    figures["macros"] = len(macros)
    if len(macros) != len(plan["macros"]):
        failures.append(f"{len(macros)} macros, the floorplan has {len(plan['macros'])}")

    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    keepouts = []
    for name, macro in macros.items():
        slot = slots.get((round(macro["x"], 3), round(macro["y"], 3)))
        if macro["status"] != "FIXED":
            failures.append(f"macro {name} is {macro['status']}, not FIXED")
        if slot is None:
            failures.append(f"macro {name} at {macro['x']}, {macro['y']} is in no slot")
            continue
        if macro["orient"] != ORIENT_DEF[slot["orient"]]:
            failures.append(f"macro {name} is {macro['orient']}, its slot {slot['slot']} wants {slot['orient']}")
        width, height = sizes[macro["master"]]
        keepouts.append((name, macro["x"] - halo_x, macro["y"] - halo_y,
                         macro["x"] + width + halo_x, macro["y"] + height + halo_y))

    # Keep-outs
    # Cells stand off the rows until legalization, so after global placement
    # the rows are held to the keep-outs, and after it the cells.
    intruders = []
    row_height = min((sizes[item["master"]][1] for item in layout["components"].values()
                      if item["master"].startswith("TAPCELL")), default=0.27)
    if stage == "global":
        shapes = [(f"row at {row[1]}", row[0], row[1], row[2], row[1] + row_height) for row in layout["rows"]]
    else:
        shapes = []
        for name, component in layout["components"].items():
            if component["master"] == plan["macro_master"] or component["x"] is None:
                continue
            width, height = sizes.get(component["master"], (0.0, 0.0))
            shapes.append((name, component["x"], component["y"],
                           component["x"] + width, component["y"] + height))
    for name, x1, y1, x2, y2 in shapes:
        for macro, mx1, my1, mx2, my2 in keepouts:
            if x1 < mx2 - 1e-6 and mx1 < x2 - 1e-6 and y1 < my2 - 1e-6 and my1 < y2 - 1e-6:
                intruders.append(f"{name} in the keep-out of {macro}")
    figures["keepout_intruders"] = len(intruders)
    if intruders:
        failures.append(f"{len(intruders)} {'rows' if stage == 'global' else 'cells'} in macro keep-outs, "
                        f"such as {intruders[0]}")

    # Channel mouths
    for mouth in plan.get("mouths", []):
        box = [round(value, 3) for value in mouth["box"]]
        found = [item for item in layout["blockages"] if [round(value, 3) for value in item] == box]
        if not found:
            failures.append(f"no soft blockage at the mouth of bank {mouth['bank']}")


def check_pins(layout, plan, failures, figures):
    die = layout["die"]
    third = (die[2] - die[0]) / 3
    wrong = []
    for name, pin in plan["pins"].items():
        placed = layout["pins"].get(name)
        if placed is None or placed["x"] is None:
            wrong.append(f"{name} is not placed")
            continue
        if layer_number(placed["layer"]) > layer_number(TOP_LAYER):
            wrong.append(f"{name} is on {placed['layer']}")
        edge = {"north": abs(placed["y"] - die[3]) < 1.0, "south": abs(placed["y"] - die[1]) < 1.0,
                "west": abs(placed["x"] - die[0]) < 1.0, "east": abs(placed["x"] - die[2]) < 1.0}
        if not edge[pin["edge"]]:
            wrong.append(f"{name} is not on the {pin['edge']} edge")
        if name.startswith("link_") and not third <= placed["x"] <= 2 * third:
            wrong.append(f"{name} lies outside the middle third of the north edge")
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layer"] is not None and pin["layer"] != TOP_LAYER:
                wrong.append(f"supply pin {name} is on {pin['layer']}")
        elif name not in plan["pins"]:
            wrong.append(f"{name} is not in the floorplan")
    figures["pins"] = len(layout["pins"])
    if wrong:
        failures.append(f"{len(wrong)} pins misplaced, such as {wrong[0]}")


def check_chains(layout, settings, failures, figures):
    components = layout["components"]
    loads = {}
    drivers = {}
    for net, pins in layout["nets"].items():
        for owner, pin in pins:
            loads.setdefault(net, []).append((owner, pin))
            drivers[(owner, pin)] = net
    port_net = {name: pin["net"] for name, pin in layout["pins"].items()}
    outputs = {"QN", "Q", "Y"}

    def forward(net, seen):
        """Scan inputs and ports reached from net through buffers."""
        reached = []
        for owner, pin in loads.get(net, []):
            if owner == "PIN":
                reached.append(("PIN", pin))
                continue
            master = components.get(owner, {}).get("master", "")
            if pin == "SI" and SCAN_FLOP.match(master):
                reached.append((owner, pin))
            elif BUFFER.match(master) and pin == "A" and owner not in seen:
                seen.add(owner)
                reached.extend(forward(drivers.get((owner, "Y")), seen))
        return reached

    chains = int(settings.get("SCAN_CHAINS", "0"))
    limit = min(int(settings.get("SCAN_CHAIN_LIMIT", SCAN_CHAIN_LIMIT)), SCAN_CHAIN_LIMIT)
    stitched = set()
    lengths = []
    for chain in range(chains):
        start = port_net.get(f"scan_in[{chain}]")
        end_port = f"scan_out[{chain}]"
        net = start
        length = 0
        clocks = set()
        while True:
            reached = [item for item in forward(net, set()) if item[0] != "PIN" or item[1] == end_port]
            flops = [owner for owner, pin in reached if owner != "PIN"]
            if any(owner == "PIN" for owner, _ in reached) and not flops:
                break
            if len(flops) != 1:
                failures.append(f"chain {chain} forks or stops after {length} flops")
                break
            flop = flops[0]
            if flop in stitched:
                failures.append(f"chain {chain} meets {flop} twice")
                break
            stitched.add(flop)
            length += 1
            clocks.add(clock_root(flop, drivers, loads, components, port_net))
            net = drivers.get((flop, "QN"))
        lengths.append(length)
        if length > limit:
            failures.append(f"chain {chain} holds {length} flops, above {limit}")
        if len(clocks) > 1:
            failures.append(f"chain {chain} mixes clocks {sorted(clocks)}")
    flops = {name for name, item in components.items() if SCAN_FLOP.match(item["master"])}
    plain = [name for name, item in components.items()
             if re.match(r"^(DFF|ASYNC_DFF|DHL|DLL)\w*_ASAP7", item["master"])]
    figures["scan_chains"] = lengths
    figures["scan_flops"] = len(flops)
    if plain:
        failures.append(f"{len(plain)} flops have no scan input, such as {plain[0]}")
    if flops - stitched:
        failures.append(f"{len(flops - stitched)} scan flops are on no chain, such as {sorted(flops - stitched)[0]}")


def clock_root(flop, drivers, loads, components, port_net):
    ports = {net: name for name, net in port_net.items()}
    net = drivers.get((flop, "CLK"))
    for _ in range(64):
        if net in ports:
            return ports[net]
        source = None
        for owner, pin in loads.get(net, []):
            master = components.get(owner, {}).get("master", "")
            if owner != "PIN" and pin in ("Y", "GCLK") and CLOCK_CELL.match(master):
                source = (owner, "CLK" if pin == "GCLK" else "A")
        if source is None:
            return net
        net = drivers.get(source)
    return net


def check_layers(layout, settings, failures, figures):
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        if value is None or layer_number(value) > layer_number(TOP_LAYER):
            failures.append(f"{key} is {value}, the partition routes on M1 to {TOP_LAYER}")
    above = sorted(layer for layer in layout["wire_layers"] | layout["supply_layers"]
                   if layer.startswith("M") and layer_number(layer) > layer_number(TOP_LAYER))
    figures["layers"] = sorted(layout["wire_layers"] | layout["supply_layers"])
    if above:
        failures.append(f"wires on {', '.join(above)}")


# ==================================================================
# Main
# ==================================================================


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION_LIMIT))
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--plan", required=True, help="floorplan.json of the generator")
    parser.add_argument("--config", required=True, help="config.mk of the level")
    parser.add_argument("--lef", required=True, nargs="+")
    parser.add_argument("--stage", choices=["global", "detailed", "routed"], default="detailed")
    args = parser.parse_args()

    try:
        layout = read_def(args.layout)
        plan = json.loads(Path(args.plan).read_text())
        settings = read_config(args.config)
        sizes = read_sizes(args.lef)
    except (OSError, AttributeError, ValueError, KeyError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1

    failures = []
    figures = {}
    check_utilization(layout, plan, sizes, args.level, failures, figures)
    check_macros(layout, plan, sizes, settings, args.stage, failures, figures)
    check_pins(layout, plan, failures, figures)
    check_chains(layout, settings, failures, figures)
    check_layers(layout, settings, failures, figures)

    for key, value in figures.items():
        print(f"{key:20} {value}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"{args.level} {args.stage}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
