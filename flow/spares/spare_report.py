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
PORT_CLUSTERS_MAX = 10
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
SPARE_LIST_COLUMNS = ["instance", "master", "cluster", "x", "y", "clock"]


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
    """Size and class of every macro of the given LEF files."""
    macros = {}
    for path in paths:
        name = None
        with open_text(path) as stream:
            for line in stream:
                words = line.split()
                if words[:1] == ["MACRO"] and len(words) > 1:
                    name = words[1]
                    macros[name] = {"class": "", "size": None}
                elif name and words[:1] == ["CLASS"]:
                    macros[name]["class"] = " ".join(words[1:]).rstrip(";").strip()
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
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
        result.append({"name": name, "cells": len(members), "counts": counts, "contents": contents,
                       "x": (boxes[:, 0].min() + boxes[:, 2].max()) / 2,
                       "y": (boxes[:, 1].min() + boxes[:, 3].max()) / 2})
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
        endpoints.append({"name": name, "spare": bool(SPARE.match(instance)), "slack": value,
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
    clusters = make_clusters(spares)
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

    # Reach over the standard cells
    logic = [cell for cell in cells if counted(cell[1], macros)]
    if not logic:
        raise ReportError(f"{args.def_file} has no standard cell")
    points = numpy.array([((cell[2] + cell[4]) / 2, (cell[3] + cell[5]) / 2) for cell in logic])
    centres = numpy.array([(cluster["x"], cluster["y"]) for cluster in clusters])
    distance, owner = nearest(points, centres)
    far = int(distance.argmax())
    reach = float(distance[far])
    for index, cluster in enumerate(clusters):
        mine = owner == index
        cluster["nearest"] = int(mine.sum())
        cluster["farthest"] = float(distance[mine].max()) if mine.any() else 0.0

    # Worst setup slack within the reach limit of each cluster centre. The
    # spare flops' own scan inputs are left out.
    timed = [endpoint for endpoint in endpoints if endpoint["slack"] is not None and not endpoint["spare"]]
    places = numpy.array([(endpoint["x"], endpoint["y"]) for endpoint in timed])
    slacks = numpy.array([endpoint["slack"] for endpoint in timed])
    for cluster in clusters:
        inside = numpy.hypot(places[:, 0] - cluster["x"], places[:, 1] - cluster["y"]) <= limit
        cluster["endpoints"] = int(inside.sum())
        if inside.any():
            worst = int(numpy.flatnonzero(inside)[slacks[inside].argmin()])
            cluster["slack"] = float(slacks[worst])
            cluster["worst"] = timed[worst]["name"]
        else:
            cluster["slack"] = None
            cluster["worst"] = "-"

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
    rows = spare_rows(spares)
    if settings["base"]:
        base = read_spare_list(args.base)
        moved = len(set(map(tuple, base)) ^ set(map(tuple, rows)))
        targets.append((f"Spares as in {settings['base']}", f"{len(base)} rows", f"{moved} differ", moved == 0))

    return {"level": args.level, "limit": limit, "size": (width, height), "spares": spares,
            "clusters": clusters, "reach": reach, "far": logic[far], "far_cluster": clusters[int(owner[far])],
            "counted": len(logic), "timed": len(timed), "targets": targets, "rows": rows}


def spare_rows(spares):
    return [[spare["instance"], spare["master"], spare["cluster"], f"{spare['x']:.3f}", f"{spare['y']:.3f}",
             spare["clock"]] for spare in sorted(spares, key=lambda s: (cluster_order(s["cluster"]), s["instance"]))]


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
            stream.write(f"cluster {cluster['name']} {cluster['x']:.3f} {cluster['y']:.3f}\n")
        far = result["far"]
        stream.write(f"reach {(far[2] + far[4]) / 2:.3f} {(far[3] + far[5]) / 2:.3f} "
                     f"{result['far_cluster']['x']:.3f} {result['far_cluster']['y']:.3f} {result['reach']:.2f}\n")

    lines = [f"Spare report of {result['level']}", ""]
    lines += [f"Layout      {Path(args.def_file).resolve()}",
              f"Outline     {result['size'][0]:.3f} x {result['size'][1]:.3f} um",
              f"Timing      func mode, slow corner, sign-off parasitics, the router's timer, {result['timed']} endpoints with a setup slack",
              ""]

    lines += ["1. Clusters", "",
              f"Centres are those of the bounding box of each cluster's cells. Slack is the worst setup "
              f"slack of the endpoints within {result['limit']:g} um of the centre.", ""]
    rows = [[c["name"], c["contents"], c["clock"], f"{c['x']:.2f}", f"{c['y']:.2f}", c["cells"], c["nearest"],
             f"{c['farthest']:.2f}", c["endpoints"], format_slack(c["slack"]), c["worst"]] for c in clusters]
    lines += table(rows, ["Cluster", "Contents", "Clock", "x (um)", "y (um)", "Cells", "Nearest cells",
                          "Farthest (um)", "Endpoints", "Slack (ps)", "Worst endpoint"],
                   "lllrrrrrrrl")
    lines.append("")

    lines += ["2. Spare cells by function", ""]
    rows = [[c["name"]] + [c["counts"][kind] for kind in KINDS] + [c["cells"]] for c in clusters]
    rows.append(["all"] + [sum(c["counts"][kind] for c in clusters) for kind in KINDS]
                + [len(result["spares"])])
    lines += table(rows, ["Cluster"] + KINDS + ["Cells"], "l" + "r" * (len(KINDS) + 1))
    lines.append("")
    masters = {}
    for spare in result["spares"]:
        masters.setdefault((spare["kind"], spare["master"]), 0)
        masters[(spare["kind"], spare["master"])] += 1
    rows = [[FUNCTIONS[kind], master, count] for (kind, master), count
            in sorted(masters.items(), key=lambda item: (KINDS.index(item[0][0]), item[0][1]))]
    lines += table(rows, ["Function", "Master", "Count"], "llr")
    lines.append("")

    far = result["far"]
    lines += ["3. Reach", "",
              f"Standard cells counted      {result['counted']} (taps, fillers, decaps and blocks left out)",
              f"Reach                       {result['reach']:.2f} um",
              f"Farthest cell               {far[0]} ({far[1]}) at {(far[2] + far[4]) / 2:.2f}, "
              f"{(far[3] + far[5]) / 2:.2f} um",
              f"Its nearest cluster         {result['far_cluster']['name']}", ""]

    lines += ["4. Targets", ""]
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
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = LEVELS[args.level]
    try:
        if settings["top"] and not args.synth_netlist:
            raise ReportError("the top needs --synth-netlist")
        if settings["base"] and not args.base:
            raise ReportError(f"revision B needs --base, the spare list of {settings['base']}")
        result = build(args)
        passed = write_outputs(result, args)
    except ReportError as error:
        print(f"FAIL spare-check {args.level}: {error}", file=sys.stderr)
        return 1

    for name, limit, measured, ok in result["targets"]:
        if not ok:
            print(f"FAIL spare-check {args.level}: {name.lower()} {measured}, limit {limit}")
    slacks = [c["slack"] for c in result["clusters"] if c["slack"] is not None]
    summary = (f"{len(result['clusters'])} clusters, {len(result['spares'])} cells, reach "
               f"{result['reach']:.2f} um (limit {result['limit']:g}), worst slack in reach "
               f"{format_slack(min(slacks) if slacks else None)} ps")
    print(f"{'PASS' if passed else 'FAIL'} spare-check {args.level}: {summary}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
