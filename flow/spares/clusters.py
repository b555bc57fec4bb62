#!/usr/bin/env python3
# ------------------------------------------------------------------
# clusters.py : spare cluster points from a first placement
# ------------------------------------------------------------------

import argparse
import json
import math
import sys

# ==================================================================
# Settings by level
# ==================================================================

# Points are aimed at a reach below the sign-off limit, because the tree,
# repair and legalization still move cells after this placement.
LEVELS = {
    "mbm_port": {
        "reach": 30.0,
        "aim": 24.0,
        "clusters": 12,
        "anchors": [
            # pop decode: the cone of the grant inputs
            {"name": "pop", "cone": ["grant_req", "grant_fwd", "grant_rsp"]},
            {"name": "slot", "cone": ["slot_grant"],
             "cells": ["u_ingress.allowance_q", "u_ingress.slot_used", "u_backoff.slot_due_q"]},
            {"name": "credit", "cone": ["link_tx_credit"],
             "cells": ["u_egress.credit_q", "u_ingress.outstanding_q", "u_ingress.link_rx_credit"]},
        ],
    },
    "mbm_top": {
        "reach": 40.0,
        "aim": 33.0,
        "clusters": 24,
        "anchors": [
            {"name": "apb", "cells": ["u_apb_regs."], "clock": "pclk", "count": 2},
            {"name": "dispatch", "cells": ["u_crossbar.dispatch_"]},
            {"name": "slices", "cells": ["u_crossbar.req_slice", "u_crossbar.rsp_slice",
                                         "u_crossbar.spill_slice"]},
            {"name": "spill", "cells": ["u_spill."]},
        ],
        "small": [
            {"name": "grant", "cells": ["u_arbiter.grant_", "u_arbiter.granted_",
                                        "u_arbiter.slice_grant_", "u_arbiter.spill_grant"]},
            {"name": "age", "cells": ["u_arbiter.main_older", "u_arbiter.reply_older"]},
        ],
        # Spine centre with the 1.1 overflow, read again at 46.17 um: points
        # inside it move to the nearer spine edge.
        "hot": [270.0, 97.0, 395.0, 121.0],
    },
}


def fail(message):
    sys.exit(f"clusters.py: {message}")


# ==================================================================
# Inputs
# ==================================================================

def read_cells(path):
    cells = []
    cones = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "cell" and len(fields) == 4:
                cells.append((fields[1], float(fields[2]), float(fields[3])))
            elif fields[0] == "cone" and len(fields) >= 2:
                cones.setdefault(fields[1], set()).update(fields[2:])
            elif fields[0] == "pin" and len(fields) == 4:
                cells.append(("pin:" + fields[1], float(fields[2]), float(fields[3])))
            else:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
    if not cells:
        fail(f"{path} lists no cells")
    return cells, cones


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def anchor_points(anchor, cells, cones):
    members = []
    for pattern in anchor.get("cells", []):
        members += [c for c in cells if c[0].replace("\\", "").startswith(pattern)]
    for port in anchor.get("cone", []):
        names = cones.get(port, set())
        members += [c for c in cells if c[0] in names]
    if not members:
        fail(f"anchor {anchor['name']} matches no cell")
    return centroid([(c[1], c[2]) for c in members])


# ==================================================================
# Cover
# ==================================================================

def nearest(point, centres):
    best = (math.inf, -1)
    for index, centre in enumerate(centres):
        distance = math.hypot(point[0] - centre[0], point[1] - centre[1])
        if distance < best[0]:
            best = (distance, index)
    return best


def cover(points, fixed, count, aim):
    """Centres for count clusters over points, the fixed ones kept, far points first."""
    centres = list(fixed)
    while len(centres) < count:
        far = max(points, key=lambda p: nearest(p, centres)[0])
        centres.append(far)

    # Lloyd steps for the mean, then minimax steps toward each group's farthest point
    for step in range(60):
        groups = [[] for _ in centres]
        for point in points:
            groups[nearest(point, centres)[1]].append(point)
        for index in range(len(fixed), len(centres)):
            group = groups[index]
            if not group:
                continue
            if step < 20:
                centres[index] = centroid(group)
            else:
                far = max(group, key=lambda p: math.hypot(p[0] - centres[index][0], p[1] - centres[index][1]))
                rate = 0.5 / (step - 18)
                centres[index] = (centres[index][0] + rate * (far[0] - centres[index][0]),
                                  centres[index][1] + rate * (far[1] - centres[index][1]))
    worst = max(nearest(p, centres)[0] for p in points)
    return centres, worst


# ==================================================================
# Levels
# ==================================================================

def port_clusters(settings, cells, cones, plan):
    points = [(c[1], c[2]) for c in cells if not c[0].startswith("pin:")]

    # Hold buffers at the SRAM pins and repair buffers come after this
    # placement, also where it left the rows empty (the first layout of
    # the mended RTL reached 31.2 um at the top of the central channel).
    # The free rows are sampled every 5 um, so that the cover reaches them.
    core = plan["core"]
    keepout = plan["macro_keepout_um"]
    width, height = plan["macro_size_um"]
    macros = [(m["x"] - keepout, m["y"] - keepout, m["x"] + width + keepout, m["y"] + height + keepout)
              for m in plan["macros"]]
    columns = int((core[2] - core[0]) / 5.0)
    rows = int((core[3] - core[1]) / 5.0)
    for column in range(columns + 1):
        for row in range(rows + 1):
            x = core[0] + 0.5 + column * (core[2] - core[0] - 1.0) / columns
            y = core[1] + 0.5 + row * (core[3] - core[1] - 1.0) / rows
            if not any(box[0] < x < box[2] and box[1] < y < box[3] for box in macros):
                points.append((x, y))
    fixed = []
    for anchor in settings["anchors"]:
        point = anchor_points(anchor, cells, cones)
        if all(math.hypot(point[0] - f[0], point[1] - f[1]) > 8.0 for f in fixed):
            fixed.append(point)
    centres, worst = cover(points, fixed, settings["clusters"], settings["aim"])
    if worst > settings["aim"]:
        print(f"clusters.py: {len(centres)} clusters reach {worst:.1f} um, above the aim of {settings['aim']}")
    return [{"name": f"c{index:02d}", "kind": "full", "clock": "clk", "x": x, "y": y}
            for index, (x, y) in enumerate(centres)], worst


def off_partitions(point, boxes, channel=12.0):
    """The point moved to the nearest edge of a partition it lies over.

    A side edge that faces another partition across a channel is left
    out, because the channels have no rows and legalization moves the
    cell to the spine or a margin instead. A point in such a channel goes
    to the nearer end of it for the same reason.
    """
    x, y = point
    for box in boxes:
        if box[0] < x < box[2] and box[1] < y < box[3]:
            edges = [(x, box[1] - 0.5), (x, box[3] + 0.5)]
            beside = [other for other in boxes if other is not box and other[1] < box[3] and other[3] > box[1]]
            if not any(0.0 <= box[0] - other[2] <= channel for other in beside):
                edges.append((box[0] - 0.5, y))
            if not any(0.0 <= other[0] - box[2] <= channel for other in beside):
                edges.append((box[2] + 0.5, y))
            return min(edges, key=lambda p: math.hypot(p[0] - x, p[1] - y))
    for box in boxes:
        for other in boxes:
            if other is box or not 0.0 <= other[0] - box[2] <= channel or not box[2] <= x <= other[0]:
                continue
            low, high = max(box[1], other[1]), min(box[3], other[3])
            if low < y < high:
                return min([(x, low - 0.5), (x, high + 0.5)], key=lambda p: abs(p[1] - y))
    return point


def top_clusters(settings, cells, cones, plan):
    spine = plan["spine"]
    die = plan["die"]
    blocked = [part["box"] for part in plan["partitions"]]

    # The first placement leaves some cells over the partitions, which
    # legalization then moves to the nearest channel or margin.
    points = [off_partitions((c[1], c[2]), blocked) for c in cells if not c[0].startswith("pin:")]

    # Port buffers and the repair buffers of nets along the die edge come
    # later and stand in the margins all round the core (the channels
    # between the partitions have no rows), and revision B
    # moves the AXI4 pins and their buffers to the south edge, where its
    # ECO leaves revision A's spares in place. The margins are sampled
    # every 5 um.
    core = plan["core"]
    inset = 2.0
    west, south, east, north = core[0] + inset, core[1] + inset, core[2] - inset, core[3] - inset
    steps = int((east - west) / 5.0)
    for index in range(steps + 1):
        x = west + index * (east - west) / steps
        points += [(x, south), (x, north)]
    steps = int((north - south) / 5.0)
    for index in range(steps + 1):
        y = south + index * (north - south) / steps
        points += [(west, y), (east, y)]

    # Repair puts slew and timing buffers anywhere along the spine's long
    # nets, also where the first placement left it empty (the 1 GHz top's
    # west end, 43.9 um from the nearest cluster). The spine is sampled
    # every 5 um too, so that the cover reaches all of it.
    columns = int((spine[2] - spine[0]) / 5.0)
    rows = int((spine[3] - spine[1]) / 5.0)
    for column in range(columns + 1):
        for row in range(rows + 1):
            points.append((spine[0] + column * (spine[2] - spine[0]) / columns,
                           spine[1] + row * (spine[3] - spine[1]) / rows))

    pins = [c for c in cells if c[0].startswith("pin:")]
    inside = [p for p in points if spine[1] <= p[1] <= spine[3]]
    clusters = []

    # Spine, with the APB clusters' flops on pclk
    fixed = []
    clocks = []
    for anchor in settings["anchors"]:
        x, y = anchor_points(anchor, cells, cones)
        for copy in range(anchor.get("count", 1)):
            fixed.append((x + 10.0 * copy, y))
            clocks.append(anchor.get("clock", "clk"))
    centres, _ = cover(inside, fixed, settings["clusters"], settings["aim"])
    hot = settings["hot"]
    for index, (x, y) in enumerate(centres):
        if hot[0] <= x <= hot[2] and hot[1] <= y <= hot[3]:
            y = hot[1] - 3.0 if y - hot[1] < hot[3] - y else hot[3] + 3.0
        clock = clocks[index] if index < len(clocks) else "clk"
        clusters.append({"name": f"s{index:02d}", "kind": "full", "clock": clock, "x": x, "y": y})

    # Link pin fields, pulled in from the edge to the port buffers
    for port in range(8):
        field = [p for p in pins if p[0].startswith(f"pin:link{port}_")]
        if not field:
            fail(f"no pins of link{port}")
        x, y = centroid([(p[1], p[2]) for p in field])
        y = 4.0 if y < die[3] / 2 else die[3] - 4.0
        clusters.append({"name": f"l{port}", "kind": "full", "clock": "clk", "x": x, "y": y})

    # Clock root
    root = [p for p in pins if p[0] == "pin:clk"]
    if not root:
        fail("no clk pin")
    clusters.append({"name": "r0", "kind": "full", "clock": "clk",
                     "x": root[0][1] + 8.0, "y": die[3] - 4.0})

    # Small x2 clusters by the arbiter, which count toward the reach
    for index, anchor in enumerate(settings["small"]):
        x, y = anchor_points(anchor, cells, cones)
        clusters.append({"name": f"a{index}", "kind": "small", "clock": "", "x": x, "y": y})

    # Points still out of reach, in the margins and channels, get clusters
    # of their own, each at the uncovered point that covers the most others
    centres = [(c["x"], c["y"]) for c in clusters]
    extra = 0
    while True:
        uncovered = [p for p in points if nearest(p, centres)[0] > settings["aim"]]
        if not uncovered:
            break
        candidates = uncovered[::max(1, len(uncovered) // 400)]
        x, y = max(candidates, key=lambda c: sum(
            1 for p in uncovered if math.hypot(p[0] - c[0], p[1] - c[1]) <= settings["aim"]))
        clusters.append({"name": f"e{extra}", "kind": "full", "clock": "clk", "x": x, "y": y})
        centres.append((x, y))
        extra += 1
        if extra > 40:
            fail("more than 40 edge clusters needed")
    worst = max(nearest(p, centres)[0] for p in points)

    return clusters, worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--cells", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    settings = LEVELS[args.level]
    cells, cones = read_cells(args.cells)
    with open(args.plan) as handle:
        plan = json.load(handle)
    if args.level == "mbm_port":
        clusters, worst = port_clusters(settings, cells, cones, plan)
    else:
        clusters, worst = top_clusters(settings, cells, cones, plan)

    with open(args.out, "w") as handle:
        for cluster in clusters:
            handle.write(f"{cluster['name']} {cluster['kind']} {cluster['clock'] or '-'} "
                         f"{cluster['x']:.3f} {cluster['y']:.3f}\n")
    print(f"clusters.py: {len(clusters)} clusters, farthest cell {worst:.1f} um "
          f"(aim {settings['aim']}, limit {settings['reach']})")


if __name__ == "__main__":
    main()
