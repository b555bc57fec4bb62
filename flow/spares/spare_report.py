#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_report.py : spare clusters, reach and slack of a level
# ------------------------------------------------------------------

import argparse
import hashlib
import re
import sys
from pathlib import Path

import numpy

# ==================================================================
# Targets by level
# ==================================================================

# Limits of the Message Buffer Manager Specification, section 11.7.
# Revision B keeps the spares of revision A in their places.
LEVELS = {
    "mbm_port":      {"design": "mbm_port", "reach": 30.0, "top": False, "base": None},
    "mbm_port_revb": {"design": "mbm_port", "reach": 30.0, "top": False, "base": "mbm_port"},
    "mbm_top":       {"design": "mbm_top",  "reach": 40.0, "top": True,  "base": None},
    "mbm_top_revb":  {"design": "mbm_top",  "reach": 40.0, "top": True,  "base": "mbm_top"},
}
PORT_CLUSTERS_MAX = 12
TOP_SPINE_MIN = 24
TOP_LINK_FIELDS = 8
TOP_CLOCK_ROOTS = 1
TOP_SPARE_SHARE_PCT = 1.0
TOP_PCLK_FLOPS_MIN = 4

# Contents of section 11.1, by kind and master
CONTENTS = {
    "full": {"inv": ("INVx1", 2), "buf": ("BUFx2", 2), "nand": ("NAND2x1", 2), "nor": ("NOR2x1", 2),
             "and": ("AND2x2", 1), "or": ("OR2x2", 1), "xor": ("XOR2x1", 1), "aoi": ("AOI22x1", 2),
             "oai": ("OAI22x1", 2), "ao": ("AO22x1", 1), "flop": ("SDFHx1", 2),
             "tiehi": ("TIEHIx1", 1), "tielo": ("TIELOx1", 1)},
    "small": {"inv": ("INVx2", 2), "buf": ("BUFx2", 2), "nand": ("NAND2x2", 2), "nor": ("NOR2x2", 2),
              "and": ("AND2x2", 1), "or": ("OR2x2", 1), "xor": ("XOR2x2", 1), "ao": ("AO22x2", 1),
              "tiehi": ("TIEHIx1", 1), "tielo": ("TIELOx1", 1)},
}
KINDS = ["inv", "buf", "nand", "nor", "and", "or", "xor", "aoi", "oai", "ao", "flop", "tiehi", "tielo"]
FUNCTIONS = {"inv": "Inverter", "buf": "Buffer", "nand": "NAND2", "nor": "NOR2", "and": "AND2",
             "or": "OR2", "xor": "XOR2", "aoi": "AND-OR-invert", "oai": "OR-AND-invert",
             "ao": "AND-OR, 2:1 select", "flop": "Scan flop", "tiehi": "Tie high", "tielo": "Tie low"}
LIBRARY_SUFFIX = "_ASAP7_75t_L"

PORT_CLUSTER = re.compile(r"c\d\d$")
TOP_CLUSTER = re.compile(r"(s\d\d|l[0-7]|r0|e\d+|a[01])$")
SPARE = re.compile(r"spare_([a-z]+\d+)_([a-z]+)(\d+)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
LOGIC_CLASSES = {"CORE", "CORE TIEHIGH", "CORE TIELOW"}
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
SWAPPED = {"E", "W", "FE", "FW"}
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE_LIST_COLUMNS = ["instance", "master", "cluster", "x", "y", "clock", "state", "change"]

# Output pin of each kind, the gates' being Y
OUTPUTS = {"flop": "QN", "tiehi": "H", "tielo": "L"}
PATCH_WORDS = {"net": (2, 2), "spare": (3, None), "pin": (4, 4), "open": (3, 3), "port": (3, 3)}


class ReportError(Exception):
    pass


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# ==================================================================
# Layout
# ==================================================================

def read_lefs(paths):
    """Size, class and signal pins of every macro of the given LEF files."""
    macros = {}
    for path in paths:
        name = pin = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None, "pins": {}}
                elif name and words[:1] == ["PIN"] and len(words) > 1:
                    pin = words[1]
                    macros[name]["pins"][pin] = "SIGNAL"
                elif name and pin and words[:1] == ["USE"] and len(words) > 1:
                    macros[name]["pins"][pin] = words[1].rstrip(";")
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and not pin and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif name and not pin and words[:1] == ["SIZE"] and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    name = None
    if not macros:
        raise ReportError("the LEF files define no macro")
    return macros


def read_components(path, design, macros):
    """Die origin and the placed box of every component, in um."""
    units = die = None
    components = []
    inside = False
    statement = ""
    with open_text(path) as stream:
        for line in stream:
            if not inside:
                words = line.split()
                if words[:1] == ["DESIGN"] and words[1] != design:
                    raise ReportError(f"{path} holds design {words[1]}, not {design}")
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(words[3])
                elif line.startswith("DIEAREA"):
                    die = [float(value) for value in re.findall(r"-?\d+", line)[:4]]
                elif words[:1] == ["COMPONENTS"]:
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            words = statement.split()
            if len(words) < 3 or words[0] != "-":
                raise ReportError(f"{path}: cannot read component '{statement.strip()[:80]}'")
            name, master = words[1], words[2]
            place = PLACEMENT.search(statement)
            if not place:
                raise ReportError(f"{path}: {name} is not placed")
            if master not in macros or macros[master]["size"] is None:
                raise ReportError(f"{path}: master {master} of {name} is in no LEF")
            components.append((name, master, int(place.group(2)), int(place.group(3)), place.group(4)))
            statement = ""
        else:
            raise ReportError(f"{path} has no complete COMPONENTS section")
    if units is None or die is None:
        raise ReportError(f"{path} has no UNITS or DIEAREA")

    cells = []
    for name, master, x, y, orient in components:
        width, height = macros[master]["size"]
        if orient in SWAPPED:
            width, height = height, width
        left = x / units - die[0] / units
        bottom = y / units - die[1] / units
        cells.append((name, master, left, bottom, left + width, bottom + height))
    return (die[2] - die[0]) / units, (die[3] - die[1]) / units, cells


def read_spare_nets(path):
    """Net of every connected pin of every spare, by instance and pin."""
    nets = {}
    inside = False
    statement = ""
    with open_text(path) as stream:
        for line in stream:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if statement or line.lstrip().startswith("- "):
                statement += line

            # Connections come before the first property, so the wiring of
            # a routed net is not read.
            if statement and ("+" in line or ";" in line):
                head = statement.split("+")[0].split(";")[0]
                if "spare_" in head:
                    name = head.split()[1]
                    for instance, pin in CONNECTION.findall(head):
                        if instance.startswith("spare_"):
                            nets.setdefault(instance, {})[pin] = name
                statement = ""
        else:
            raise ReportError(f"{path} has no complete NETS section")
    return nets


def counted(master, macros):
    """Standard cells that count for reach: no taps, fillers, decaps or blocks."""
    return macros[master]["class"] in LOGIC_CLASSES and not PHYSICAL.match(master)


# ==================================================================
# Spares
# ==================================================================

def find_spares(cells, top):
    pattern = TOP_CLUSTER if top else PORT_CLUSTER
    spares = []
    for name, master, left, bottom, right, upper in cells:
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or found.group(2) not in KINDS:
            raise ReportError(f"spare {name} does not follow spare_<cluster>_<kind><n>")
        if not pattern.match(found.group(1)):
            raise ReportError(f"spare {name} names a cluster that this level does not have")
        spares.append({"instance": name, "master": master, "cluster": found.group(1),
                       "kind": found.group(2), "box": (left, bottom, right, upper),
                       "x": (left + right) / 2, "y": (bottom + upper) / 2})
    if not spares:
        raise ReportError("the layout holds no spare cell")
    return spares


def mark_state(spares, nets, macros):
    """Used or unused, by the rule that the metal-only ECO stage applies."""
    for spare in spares:
        low = f"spare_{spare['cluster']}_lo"
        output = OUTPUTS.get(spare["kind"], "Y")
        pins = {pin: nets.get(spare["instance"], {}).get(pin) for pin, use in
                macros[spare["master"]]["pins"].items() if use in ("SIGNAL", "CLOCK")}
        if output not in pins:
            raise ReportError(f"spare {spare['instance']} ({spare['master']}) has no pin {output}")
        if spare["kind"] == "tielo":
            used = False
        elif spare["kind"] == "flop":
            used = pins.get("D") != low
        elif spare["kind"] == "tiehi":
            used = pins[output] is not None
        else:
            used = pins[output] is not None or any(net != low for pin, net in pins.items() if pin != output)

        # A flop keeps its clock and scan nets, so only D and QN are shown.
        shown = ["D", output] if spare["kind"] == "flop" else sorted(pins)
        spare["used"] = used
        spare["joined"] = [f"{pin}={pins[pin]}" for pin in shown if pins.get(pin) not in (None, low)]


def read_patch(path):
    """Spares that a metal patch takes, with the line that names each."""
    taken = {}
    with open_text(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if words[0] not in PATCH_WORDS:
                raise ReportError(f"{path}:{number}: unknown statement '{words[0]}'")
            least, most = PATCH_WORDS[words[0]]
            if len(words) < least or (most and len(words) > most):
                raise ReportError(f"{path}:{number}: '{words[0]}' with {len(words) - 1} words")
            if words[0] != "spare":
                continue
            if words[1] in taken:
                raise ReportError(f"{path}:{number}: spare {words[1]} is named twice")
            if not all(re.match(r"[^=]+=.+$", pair) for pair in words[2:]):
                raise ReportError(f"{path}:{number}: spare takes PIN=NET pairs")
            taken[words[1]] = number
    return taken


def cluster_order(name):
    found = re.match(r"([a-z]+)(\d+)$", name)
    return ("cslrea".find(found.group(1)[0]), found.group(1), int(found.group(2)))


def make_clusters(spares):
    clusters = {}
    for spare in spares:
        clusters.setdefault(spare["cluster"], []).append(spare)
    result = []
    for name in sorted(clusters, key=cluster_order):
        members = clusters[name]
        boxes = numpy.array([spare["box"] for spare in members])
        counts = {kind: 0 for kind in KINDS}
        for spare in members:
            counts[spare["kind"]] += 1
        contents = "incomplete"
        for label, table in CONTENTS.items():
            expected = {kind: table[kind][1] if kind in table else 0 for kind in KINDS}
            masters = all(spare["master"] == table[spare["kind"]][0] + LIBRARY_SUFFIX
                          for spare in members if spare["kind"] in table)
            if counts == expected and masters:
                contents = label
        cluster = {"name": name, "cells": len(members), "counts": counts, "contents": contents,
                   "x": (boxes[:, 0].min() + boxes[:, 2].max()) / 2,
                   "y": (boxes[:, 1].min() + boxes[:, 3].max()) / 2}

        # The tie-low cell is the cluster's tie and never a spare to take,
        # but it stays in the centre so that a cluster without a used spare
        # keeps the centre of all its cells.
        left = [spare for spare in members if not spare["used"]]
        cluster["used"] = len(members) - len(left)
        cluster["serving"] = any(spare["kind"] != "tielo" for spare in left)
        if cluster["serving"]:
            boxes = numpy.array([spare["box"] for spare in left])
            cluster["x"] = (boxes[:, 0].min() + boxes[:, 2].max()) / 2
            cluster["y"] = (boxes[:, 1].min() + boxes[:, 3].max()) / 2
        result.append(cluster)
    return result


# ==================================================================
# Timing session tables
# ==================================================================

def read_table(path, columns):
    rows = []
    finished = False
    with open_text(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != columns:
            raise ReportError(f"{path}: header {header} is not {columns}")
        for number, line in enumerate(stream, 2):
            line = line.rstrip("\n")
            if finished:
                raise ReportError(f"{path}:{number}: line after the end mark")
            if line == "end":
                finished = True
                continue
            fields = line.split("\t")
            if len(fields) != len(columns):
                raise ReportError(f"{path}:{number}: cannot read '{line[:80]}'")
            rows.append(fields)
    if not finished:
        raise ReportError(f"{path} is cut short, with no end mark")
    return rows


def read_endpoints(path):
    endpoints = []
    for name, kind, slack, x, y in read_table(path, ["endpoint", "kind", "slack_ps", "x_um", "y_um"]):
        try:
            place = (float(x), float(y))
            value = None if slack == "none" else float(slack)
        except ValueError:
            raise ReportError(f"{path}: cannot read the figures of {name}")
        instance = name.rsplit("/", 1)[0] if kind == "pin" else ""
        endpoints.append({"name": name, "instance": instance, "slack": value,
                          "x": place[0], "y": place[1]})
    if not any(endpoint["slack"] is not None for endpoint in endpoints):
        raise ReportError(f"{path} gives no endpoint a slack")
    return endpoints


def read_clocks(path):
    clocks = {}
    for instance, pin, names in read_table(path, ["instance", "pin", "clocks"]):
        clocks[instance] = names
    return clocks


# ==================================================================
# Synthesized cells of the top
# ==================================================================

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def synthesized_cells(path, design):
    """Standard cells of the design, submodules of the file counted in."""
    modules = {}
    current = None
    with open_text(path) as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["module"]:
                current = modules.setdefault(words[1].split("(")[0], {"cells": 0, "children": []})
                continue
            if words[:1] == ["endmodule"]:
                current = None
                continue
            found = INSTANCE.match(line) if current is not None else None
            if not found or found.group(1) in KEYWORDS:
                continue
            if re.search(r"_ASAP7_75t_(L|R|SL)$", found.group(1)):
                current["cells"] += 1
            else:
                current["children"].append(found.group(1))
    if design not in modules:
        raise ReportError(f"{path} has no module {design}")

    def total(name, depth=0):
        if depth > 64:
            raise ReportError(f"{path}: module {name} instantiates itself")
        module = modules.get(name)
        if module is None:
            return 0
        return module["cells"] + sum(total(child, depth + 1) for child in module["children"])

    count = total(design)
    if count == 0:
        raise ReportError(f"{path} has no standard cell in {design}")
    return count


# ==================================================================
# Report
# ==================================================================

def nearest(points, centres):
    distance = numpy.hypot(points[:, 0:1] - centres[:, 0], points[:, 1:2] - centres[:, 1])
    index = distance.argmin(axis=1)
    return distance[numpy.arange(len(points)), index], index


def format_slack(value):
    return "none" if value is None else f"{value:.1f}"


def table(rows, header, align):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = [f"{str(value):{'<' if kind == 'l' else '>'}{width}}"
                 for value, width, kind in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    rule = "  ".join("-" * width for width in widths)
    return [lines[0], rule] + lines[1:]


def build(args):
    settings = LEVELS[args.level]
    limit = settings["reach"]
    macros = read_lefs(args.lef)
    width, height, cells = read_components(args.def_file, settings["design"], macros)
    spares = find_spares(cells, settings["top"])
    mark_state(spares, read_spare_nets(args.def_file), macros)
    clusters = make_clusters(spares)
    serving = [cluster for cluster in clusters if cluster["serving"]]
    if not serving:
        raise ReportError("no cluster has an unused spare left")
    endpoints = read_endpoints(args.endpoints)
    clocks = read_clocks(args.clocks)

    for spare in spares:
        if spare["kind"] != "flop":
            spare["clock"] = "-"
            continue
        names = clocks.get(spare["instance"], "missing")
        if names not in ("clk", "pclk"):
            raise ReportError(f"spare flop {spare['instance']} has clock '{names}', not clk or pclk")
        spare["clock"] = names
    for cluster in clusters:
        flops = {spare["clock"] for spare in spares if spare["cluster"] == cluster["name"] and spare["kind"] == "flop"}
        cluster["clock"] = ",".join(sorted(flops)) or "-"

    # Reach over the standard cells, from clusters with a spare left
    logic = [cell for cell in cells if counted(cell[1], macros)]
    if not logic:
        raise ReportError(f"{args.def_file} has no standard cell")
    points = numpy.array([((cell[2] + cell[4]) / 2, (cell[3] + cell[5]) / 2) for cell in logic])
    centres = numpy.array([(cluster["x"], cluster["y"]) for cluster in serving])
    distance, owner = nearest(points, centres)
    far = int(distance.argmax())
    reach = float(distance[far])
    for cluster in clusters:
        cluster["nearest"] = 0
        cluster["farthest"] = None
        cluster["endpoints"] = 0
        cluster["slack"] = None
        cluster["worst"] = "-"
    for index, cluster in enumerate(serving):
        mine = owner == index
        cluster["nearest"] = int(mine.sum())
        cluster["farthest"] = float(distance[mine].max()) if mine.any() else 0.0

    # Worst setup slack within the reach limit of each serving cluster. The
    # scan inputs of unused spare flops are left out, while the pins of a
    # used spare are endpoints of the change.
    unused = {spare["instance"] for spare in spares if not spare["used"]}
    timed = [endpoint for endpoint in endpoints
             if endpoint["slack"] is not None and endpoint["instance"] not in unused]
    places = numpy.array([(endpoint["x"], endpoint["y"]) for endpoint in timed])
    slacks = numpy.array([endpoint["slack"] for endpoint in timed])
    for cluster in serving:
        inside = numpy.hypot(places[:, 0] - cluster["x"], places[:, 1] - cluster["y"]) <= limit
        cluster["endpoints"] = int(inside.sum())
        if inside.any():
            worst = int(numpy.flatnonzero(inside)[slacks[inside].argmin()])
            cluster["slack"] = float(slacks[worst])
            cluster["worst"] = timed[worst]["name"]

    # Spares that the layout uses against those that the patch takes. A
    # used spare that the patch does not name gets no change, which the
    # hand-off refuses.
    used = [spare for spare in spares if spare["used"]]
    taken = read_patch(args.patch) if args.patch else {}
    for spare in spares:
        spare["named"] = taken.get(spare["instance"])
        spare["change"] = args.change if spare["used"] and spare["named"] else "-"
    unnamed = [spare["instance"] for spare in used if spare["named"] is None]
    missing = sorted(set(taken) - {spare["instance"] for spare in used})

    # Targets
    targets = [("Reach", f"<= {limit:g} um", f"{reach:.2f} um", reach <= limit)]
    complete = sum(1 for cluster in clusters if cluster["contents"] != "incomplete")
    targets.append(("Complete clusters (section 11.1)", f"all {len(clusters)}",
                    f"{complete}", complete == len(clusters)))
    if settings["top"]:
        spine = sum(1 for cluster in clusters if cluster["name"].startswith("s"))
        links = sorted(cluster["name"] for cluster in clusters if cluster["name"].startswith("l"))
        roots = sum(1 for cluster in clusters if cluster["name"] == "r0")
        synthesized = synthesized_cells(args.synth_netlist, settings["design"])
        share = 100.0 * len(spares) / synthesized
        pclk = sum(1 for spare in spares if spare["clock"] == "pclk")
        targets += [
            ("Spine clusters", f">= {TOP_SPINE_MIN}", f"{spine}", spine >= TOP_SPINE_MIN),
            ("Link field clusters", f"{TOP_LINK_FIELDS}", f"{len(links)}",
             links == [f"l{port}" for port in range(TOP_LINK_FIELDS)]),
            ("Clock root clusters", f"{TOP_CLOCK_ROOTS}", f"{roots}", roots == TOP_CLOCK_ROOTS),
            ("Spare cells of the synthesized cells", f">= {TOP_SPARE_SHARE_PCT:g}%",
             f"{len(spares)} of {synthesized}, {share:.2f}%", share >= TOP_SPARE_SHARE_PCT),
            ("Spare flops on pclk", f">= {TOP_PCLK_FLOPS_MIN}", f"{pclk}", pclk >= TOP_PCLK_FLOPS_MIN),
        ]
    else:
        targets.append(("Clusters", f"<= {PORT_CLUSTERS_MAX}", f"{len(clusters)}",
                        len(clusters) <= PORT_CLUSTERS_MAX))
    if args.patch:
        targets.append(("Used spares named by the patch", f"all {len(used)}, and no other",
                        f"{len(unnamed)} unnamed, {len(missing)} not used", not unnamed and not missing))
    else:
        targets.append(("Used spares, without a patch", "0", f"{len(used)}", not used))

    # Revision B keeps the spares of revision A in their places, while the
    # use of each follows its own patch.
    rows = spare_rows(spares)
    differing = []
    if settings["base"]:
        base = read_spare_list(args.base)
        places = len(set(tuple(row[:6]) for row in base) ^ set(tuple(row[:6]) for row in rows))
        targets.append((f"Spares as in {settings['base']}", f"{len(base)} rows", f"{places} differ", places == 0))
        states = {row[0]: row[6] for row in base}
        differing = [row[0] for row in rows if states.get(row[0], row[6]) != row[6]]

    return {"level": args.level, "limit": limit, "size": (width, height), "spares": spares,
            "clusters": clusters, "serving": serving, "reach": reach, "far": logic[far],
            "far_cluster": serving[int(owner[far])], "counted": len(logic), "timed": len(timed),
            "targets": targets, "rows": rows, "used": used, "unnamed": unnamed, "missing": missing,
            "differing": differing}


def spare_rows(spares):
    ordered = sorted(spares, key=lambda spare: (cluster_order(spare["cluster"]), spare["instance"]))
    return [[spare["instance"], spare["master"], spare["cluster"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
             spare["clock"], "used" if spare["used"] else "unused", spare["change"]] for spare in ordered]


def read_spare_list(path):
    with open_text(path) as stream:
        lines = [line.rstrip("\n").split("\t") for line in stream if line.strip()]
    if not lines or lines[0] != SPARE_LIST_COLUMNS:
        raise ReportError(f"{path} is not a spare list")
    for line in lines[1:]:
        if len(line) != len(SPARE_LIST_COLUMNS):
            raise ReportError(f"{path}: cannot read '{chr(9).join(line)[:80]}'")
    return lines[1:]


def write_outputs(result, args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    clusters = result["clusters"]

    with open(out / "spares.tsv", "w") as stream:
        for row in [SPARE_LIST_COLUMNS] + result["rows"]:
            stream.write("\t".join(row) + "\n")
    with open(out / "layout.sha256", "w") as stream:
        stream.write(f"{sha256(args.def_file)}  {Path(args.def_file).resolve()}\n")
    with open(out / "marks.txt", "w") as stream:
        for cluster in clusters:
            stream.write(f"cluster {cluster['name']} {cluster['x']:.3f} {cluster['y']:.3f} "
                         f"{'serving' if cluster['serving'] else 'spent'}\n")
        for spare in result["spares"]:
            stream.write(f"spare {spare['instance']} {'used' if spare['used'] else 'unused'}\n")
        far = result["far"]
        stream.write(f"reach {(far[2] + far[4]) / 2:.3f} {(far[3] + far[5]) / 2:.3f} "
                     f"{result['far_cluster']['x']:.3f} {result['far_cluster']['y']:.3f} {result['reach']:.2f}\n")

    lines = [f"Spare report of {result['level']}", ""]
    lines += [f"Layout      {Path(args.def_file).resolve()}",
              f"Outline     {result['size'][0]:.3f} x {result['size'][1]:.3f} um",
              f"Timing      func mode, slow corner, sign-off parasitics and budget register, OpenROAD's timer, {result['timed']} endpoints with a setup slack",
              f"Change      {args.change or 'none'}{f' ({Path(args.patch).resolve()})' if args.patch else ''}",
              ""]

    lines += ["1. Clusters", "",
              f"Centres are those of the bounding box of each cluster's unused cells. A cluster with no "
              f"unused spare beside its tie-low cell serves no area. Slack is the worst setup slack of "
              f"the endpoints within {result['limit']:g} um of the centre.", ""]
    rows = [[c["name"], c["contents"], c["clock"], f"{c['x']:.2f}", f"{c['y']:.2f}", c["cells"], c["used"],
             c["nearest"], "-" if c["farthest"] is None else f"{c['farthest']:.2f}", c["endpoints"],
             format_slack(c["slack"]), c["worst"]] for c in clusters]
    lines += table(rows, ["Cluster", "Contents", "Clock", "x (um)", "y (um)", "Cells", "Used", "Nearest cells",
                          "Farthest (um)", "Endpoints", "Slack (ps)", "Worst endpoint"],
                   "lllrrrrrrrrl")
    lines.append("")

    kinds = [kind for kind in KINDS if kind != "tielo"]
    unused = [spare for spare in result["spares"] if not spare["used"] and spare["kind"] != "tielo"]
    lines += ["2. Unused spare cells by function", "",
              "The tie-low cell of each cluster is its tie and is not counted.", ""]
    rows = []
    for cluster in clusters:
        counts = [sum(1 for spare in unused if spare["cluster"] == cluster["name"] and spare["kind"] == kind)
                  for kind in kinds]
        rows.append([cluster["name"]] + counts + [sum(counts)])
    rows.append(["all"] + [sum(row[1 + index] for row in rows) for index in range(len(kinds))] + [len(unused)])
    lines += table(rows, ["Cluster"] + kinds + ["Cells"], "l" + "r" * (len(kinds) + 1))
    lines.append("")
    masters = {}
    for spare in unused:
        masters.setdefault((spare["kind"], spare["master"]), 0)
        masters[(spare["kind"], spare["master"])] += 1
    rows = [[FUNCTIONS[kind], master, count] for (kind, master), count
            in sorted(masters.items(), key=lambda item: (KINDS.index(item[0][0]), item[0][1]))]
    lines += table(rows, ["Function", "Master", "Count"], "llr")
    lines.append("")

    lines += ["3. Used spares", "",
              f"A spare is used when a gate input leaves its cluster's tie-low net or its output has a net, "
              f"or when the D of a flop leaves the tie-low net. The patch line is that of its spare "
              f"statement.", ""]
    rows = [[spare["instance"], spare["master"], spare["cluster"], spare["change"],
             "-" if spare["named"] is None else spare["named"], " ".join(spare["joined"]) or "-"]
            for spare in result["used"]]
    if rows:
        lines += table(rows, ["Instance", "Master", "Cluster", "Change", "Patch line", "Nets"], "llllrl")
    else:
        lines.append("None.")
    lines.append("")
    for name in result["missing"]:
        lines.append(f"Taken by the patch but unused in the layout: {name}")
    for name in result["differing"]:
        lines.append(f"Used otherwise than in {LEVELS[result['level']]['base']}: {name}")
    if result["missing"] or result["differing"]:
        lines.append("")

    far = result["far"]
    lines += ["4. Reach", "",
              f"Standard cells counted      {result['counted']} (taps, fillers, decaps and blocks left out)",
              f"Reach                       {result['reach']:.2f} um",
              f"Farthest cell               {far[0]} ({far[1]}) at {(far[2] + far[4]) / 2:.2f}, "
              f"{(far[3] + far[5]) / 2:.2f} um",
              f"Its nearest cluster         {result['far_cluster']['name']}", ""]

    lines += ["5. Targets", ""]
    rows = [[name, limit, measured, "PASS" if passed else "FAIL"]
            for name, limit, measured, passed in result["targets"]]
    lines += table(rows, ["Target", "Limit", "Measured", "Result"], "llll")
    lines.append("")
    passed = all(target[3] for target in result["targets"])
    lines.append(f"{'PASS' if passed else 'FAIL'} spare report of {result['level']}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Spare clusters, reach and slack of one routed level.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--lef", required=True, nargs="+", help="technology, cell and block LEF files")
    parser.add_argument("--endpoints", required=True, help="endpoints.tsv of the timing session")
    parser.add_argument("--clocks", required=True, help="register_clocks.tsv of the timing session")
    parser.add_argument("--synth-netlist", help="synthesized netlist (top only)")
    parser.add_argument("--base", help="spares.tsv of revision A (revision B only)")
    parser.add_argument("--change", help="name of the change that the layout's metal patch makes")
    parser.add_argument("--patch", help="metal patch that the layout was made with")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = LEVELS[args.level]
    try:
        if settings["top"] and not args.synth_netlist:
            raise ReportError("the top needs --synth-netlist")
        if settings["base"] and not args.base:
            raise ReportError(f"revision B needs --base, the spare list of {settings['base']}")
        if bool(args.change) != bool(args.patch):
            raise ReportError("a change needs its patch, and a patch its change")
        result = build(args)
        passed = write_outputs(result, args)
    except ReportError as error:
        print(f"FAIL spare-check {args.level}: {error}", file=sys.stderr)
        return 1

    for name, limit, measured, ok in result["targets"]:
        if not ok:
            print(f"FAIL spare-check {args.level}: {name.lower()} {measured}, limit {limit}")
    slacks = [c["slack"] for c in result["clusters"] if c["slack"] is not None]
    summary = (f"{len(result['clusters'])} clusters ({len(result['serving'])} serving), "
               f"{len(result['spares'])} cells ({len(result['used'])} used), reach "
               f"{result['reach']:.2f} um (limit {result['limit']:g}), worst slack in reach "
               f"{format_slack(min(slacks) if slacks else None)} ps")
    print(f"{'PASS' if passed else 'FAIL'} spare-check {args.level}: {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
