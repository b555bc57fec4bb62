#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare.py : patched layout against its start
# ------------------------------------------------------------------

import argparse
import re
import sys

from defsections import DefError, DefFile, pins_with_moves, read_moved_ports, route_summary, unescape

SECTION_NAMES = {
    "COMPONENTS": "cells, places and fill",
    "PINS": "pins",
    "SPECIALNETS": "supply wiring",
    "BLOCKAGES": "blockages",
    "VIAS": "via definitions",
}


# ==================================================================
# DEF
# ==================================================================

def compare_def(args):
    try:
        start = DefFile(args.start)
        patched = DefFile(args.patched)
    except (OSError, DefError) as error:
        sys.exit(f"ECO FAIL {error}")
    with open(args.nets) as handle:
        patch_nets = {unescape(line.strip()) for line in handle if line.strip()}

    faults = []
    lines = [f"start    {args.start}", f"patched  {args.patched}", ""]

    # Everything outside NETS must be equal, line for line, but for the
    # nets of the ports that the patch moved.
    try:
        moved = read_moved_ports(args.ports)
        if moved:
            first, last = start.sections["PINS"]
            start.lines[first:last + 1] = pins_with_moves(start.section_text("PINS"), moved)
    except (OSError, DefError) as error:
        sys.exit(f"ECO FAIL {error}")
    for name, (old, new) in sorted(moved.items()):
        lines.append(f"{'port moved':<28} {name} from {old} to {new}")
    if moved:
        lines.append("")
    start_before, start_after = start.outside_nets()
    patched_before, patched_after = patched.outside_nets()
    for section, label in SECTION_NAMES.items():
        if section not in start.sections and section not in patched.sections:
            continue
        if section not in start.sections or section not in patched.sections:
            equal = False
        else:
            equal = start.section_text(section) == patched.section_text(section)
        lines.append(f"{label:<28} {'unchanged' if equal else 'CHANGED'}")
        if not equal:
            faults.append(f"{label} changed")
    header_equal = start_before == patched_before and start_after == patched_after
    lines.append(f"{'rest of the DEF':<28} {'unchanged' if header_equal else 'CHANGED'}")
    if not header_equal:
        faults.append("lines outside the NETS section changed")

    start_nets = {unescape(name): entry for name, entry in start.nets()}
    patched_nets = {unescape(name): entry for name, entry in patched.nets()}
    removed = sorted(set(start_nets) - set(patched_nets))
    added = sorted(set(patched_nets) - set(start_nets))
    changed = sorted(name for name in set(start_nets) & set(patched_nets)
                     if start_nets[name] != patched_nets[name])
    rerouted = changed + added
    outside = [name for name in rerouted if name not in patch_nets]
    if removed:
        faults.append(f"nets removed: {' '.join(removed)}")
    if outside:
        faults.append(f"{len(outside)} nets outside the patch rerouted: {' '.join(outside[:20])}")

    lines += ["", f"{'nets in the start':<28} {len(start_nets)}",
              f"{'nets of the patch':<28} {len(patch_nets)}",
              f"{'nets rerouted':<28} {len(rerouted)}",
              f"{'of them new':<28} {len(added)}",
              f"{'nets outside the patch':<28} {len(outside)}", ""]

    lines.append(f"{'net':<32} {'before (um)':>11} {'after (um)':>11} {'vias':>5}  layers after")
    layers_touched = set()
    for name in rerouted:
        before = route_summary(start_nets[name]) if name in start_nets else (0, 0, set())
        after = route_summary(patched_nets[name])
        layers_touched |= before[2] | after[2]
        held = sorted(layer for layer in before[2] | after[2] if layer in args.held_layers)
        if held:
            faults.append(f"net {name} has wire on {' '.join(held)}")
        metals = " ".join(sorted(layer for layer in after[2] if re.fullmatch(r"M\d+", layer)))
        lines.append(f"{name:<32} {before[0] / args.dbu:>11.2f} {after[0] / args.dbu:>11.2f} {after[1]:>5}  {metals}")

    metal_layers = sorted((layer for layer in layers_touched if re.fullmatch(r"M\d+", layer)),
                          key=lambda layer: int(layer[1:]))
    lines += ["", f"{'metal layers of the nets':<28} {' '.join(metal_layers)}"]
    lines += [""] + [f"FAIL {fault}" for fault in faults]
    lines.append(f"{'FAIL' if faults else 'PASS'} DEF against the start: {len(rerouted)} nets rerouted, "
                 f"{len(outside)} outside the patch")
    write_report(args.report, lines)
    return 1 if faults else 0


# ==================================================================
# GDS
# ==================================================================

def layer_names(lyt):
    """GDS layer and datatype to name, from the layer map of the kit's KLayout technology."""
    with open(lyt) as handle:
        text = handle.read()
    names = {}
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", text):
        names[(int(layer), int(datatype))] = name
    if not names:
        raise ValueError(f"{lyt} holds no layer map")
    return names


def compare_gds(args):
    import klayout.db as kdb

    names = layer_names(args.lyt)
    masters = set()
    try:
        start_def = DefFile(args.def_file)
    except (OSError, DefError) as error:
        sys.exit(f"ECO FAIL {error}")
    for line in start_def.section_text("COMPONENTS")[1:-1]:
        words = line.split()
        if len(words) > 2 and words[0] == "-":
            masters.add(words[2])

    layouts = []
    for path in (args.start, args.patched):
        layout = kdb.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            sys.exit(f"ECO FAIL {path}: {error}")
        layouts.append(layout)
    start, patched = layouts
    start_top, patched_top = start.top_cell(), patched.top_cell()
    if start_top.name != patched_top.name:
        sys.exit(f"ECO FAIL top cells differ: {start_top.name} and {patched_top.name}")

    faults = []
    lines = [f"start    {args.start}", f"patched  {args.patched}", ""]

    # Cells of the DEF's components stand for the base layers: each must be
    # placed exactly as before.
    def placements(layout, top):
        found = []
        for instance in top.each_inst():
            cell = layout.cell(instance.cell_index)
            if cell.name in masters:
                found.append((cell.name, str(instance.trans)))
        return sorted(found)

    cells_equal = placements(start, start_top) == placements(patched, patched_top)
    lines.append(f"{'cell placements':<28} {'unchanged' if cells_equal else 'CHANGED'}")
    if not cells_equal:
        faults.append("cell placements in the GDS changed")

    # Wiring of each layer: the top cell's own shapes and its via cells,
    # flattened, with the component cells left out.
    def wiring(layout, top, layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return kdb.Region()
        shapes = kdb.RecursiveShapeIterator(layout, top, index)
        shapes.unselect_cells([layout.cell(name).cell_index() for name in masters
                               if layout.cell(name) is not None])
        return kdb.Region(shapes)

    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            keys.add((info.layer, info.datatype))

    changed = []
    lines.append("")
    lines.append(f"{'layer':<12} {'gds':>7} {'area changed (um2)':>19}")
    for key in sorted(keys):
        difference = wiring(start, start_top, *key) ^ wiring(patched, patched_top, *key)
        if difference.is_empty():
            continue
        name = names.get(key, f"{key[0]}/{key[1]}")
        area = difference.area() * start.dbu * start.dbu
        changed.append(name)
        lines.append(f"{name:<12} {key[0]:>4}/{key[1]:<2} {area:>19.4f}")
        base = re.sub(r"\.(PIN|LABEL)$", "", name)
        if not re.fullmatch(r"M[1-9]|V[1-9]", base) or base in args.held_layers:
            faults.append(f"layer {name} changed")
    if not changed:
        lines.append("no layer changed")

    lines += ["", f"{'masks changed':<28} {' '.join(changed) if changed else 'none'}"]
    lines += [""] + [f"FAIL {fault}" for fault in faults]
    lines.append(f"{'FAIL' if faults else 'PASS'} GDS against the start: {len(changed)} layers changed")
    write_report(args.report, lines)
    return 1 if faults else 0


def write_report(path, lines):
    text = "\n".join(lines) + "\n"
    with open(path, "w") as handle:
        handle.write(text)
    sys.stdout.write(text)


def main():
    parser = argparse.ArgumentParser(description="Compare a patched layout with its start.")
    commands = parser.add_subparsers(dest="command", required=True)

    def_parser = commands.add_parser("def", help="cells, supply wiring and nets of two DEFs")
    def_parser.add_argument("--start", required=True)
    def_parser.add_argument("--patched", required=True)
    def_parser.add_argument("--nets", required=True, help="nets of the patch, one a line")
    def_parser.add_argument("--ports", help="ports that the patch moved, as PORT OLD NEW lines")
    def_parser.add_argument("--held-layers", nargs="+", default=["M8", "M9"])
    def_parser.add_argument("--dbu", type=int, default=1000)
    def_parser.add_argument("--report", required=True)

    gds_parser = commands.add_parser("gds", help="layers of two GDS files")
    gds_parser.add_argument("--start", required=True)
    gds_parser.add_argument("--patched", required=True)
    gds_parser.add_argument("--def", dest="def_file", required=True, help="start DEF, for the cell masters")
    gds_parser.add_argument("--lyt", required=True, help="KLayout technology with the layer map")
    gds_parser.add_argument("--held-layers", nargs="+", default=["M8", "M9"])
    gds_parser.add_argument("--report", required=True)

    args = parser.parse_args()
    sys.exit(compare_def(args) if args.command == "def" else compare_gds(args))


if __name__ == "__main__":
    main()
