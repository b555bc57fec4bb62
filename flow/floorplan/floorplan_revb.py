#!/usr/bin/env python3
# ------------------------------------------------------------------
# floorplan_revb.py : revision B top pins in the south slots
# ------------------------------------------------------------------

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan import M5_PITCH, TOP_EAST, bus, m5_track, write_top_tcl  # noqa: E402

# The AXI4 pins keep this much room from the link pins and from the ends
# of the reserved range.
LINK_CLEARANCE = 1.0

# South slots of the AXI4 port from the east end westward. The handshake
# and response pins, whose paths in the spill engine are the deepest,
# stand nearest the spill engine, then the addresses and the data. The
# fields that the spill engine holds fixed take the far west end.
SOUTH_ORDER = (
    ["axi_awvalid", "axi_awready", "axi_wvalid", "axi_wready", "axi_bvalid", "axi_bready"]
    + bus("axi_bresp", 2) + bus("axi_bid", 4)
    + ["axi_arvalid", "axi_arready", "axi_rvalid", "axi_rready", "axi_rlast"]
    + bus("axi_rresp", 2) + bus("axi_rid", 4)
    + bus("axi_awaddr", 32)[4:] + bus("axi_araddr", 32)[4:]
    + bus("axi_wdata", 128) + bus("axi_rdata", 128)
    + bus("axi_awaddr", 32)[:4] + bus("axi_araddr", 32)[:4]
    + bus("axi_awid", 4) + bus("axi_awlen", 8) + bus("axi_awsize", 3) + bus("axi_awburst", 2)
    + bus("axi_wstrb", 16) + ["axi_wlast"]
    + bus("axi_arid", 4) + bus("axi_arlen", 8) + bus("axi_arsize", 3) + bus("axi_arburst", 2)
)


def free_tracks(plan):
    """M5 tracks of the reserved south range that no link pin comes near."""
    low, high = plan["reserved_south"]
    links = sorted(pin["x"] for pin in plan["pins"].values()
                   if pin["edge"] == "south" and low <= pin["x"] <= high)
    segments = []
    left = low + LINK_CLEARANCE
    for index, x in enumerate(links):
        if index == 0 or x - links[index - 1] > 2 * LINK_CLEARANCE:
            segments.append((left, x - LINK_CLEARANCE))
        left = x + LINK_CLEARANCE
    segments.append((left, high - LINK_CLEARANCE))

    tracks = []
    for start, end in segments:
        x = m5_track(start)
        if x < start:
            x = round(x + M5_PITCH, 4)
        while x <= end:
            tracks.append(x)
            x = round(x + M5_PITCH, 4)
    return segments, tracks


def revision_b(base):
    if sorted(SOUTH_ORDER) != sorted(TOP_EAST):
        sys.exit("floorplan_revb.py: the south order does not hold every AXI4 pin once")
    plan = json.loads(json.dumps(base))
    missing = [name for name in TOP_EAST if name not in plan["pins"]]
    if missing:
        sys.exit(f"floorplan_revb.py: base plan has no pins {missing[:8]}")

    segments, tracks = free_tracks(plan)
    pitch_tracks = len(tracks) // len(SOUTH_ORDER)
    if pitch_tracks < 2:
        sys.exit(f"floorplan_revb.py: {len(tracks)} free south tracks for {len(SOUTH_ORDER)} AXI4 pins")

    # The slots are filled from the east end, so the spare tracks stay at
    # the far west end.
    tracks.reverse()
    for index, name in enumerate(SOUTH_ORDER):
        plan["pins"][name] = {"edge": "south", "layer": "M5",
                              "x": tracks[index * pitch_tracks], "y": 0.0}

    # Pin check
    slots = {}
    for name, pin in plan["pins"].items():
        key = (pin["edge"], pin["x"] if pin["edge"] in ("north", "south") else pin["y"])
        if key in slots:
            sys.exit(f"floorplan_revb.py: {name} and {slots[key]} share one slot")
        slots[key] = name
    low, high = plan["reserved_south"]
    for name in SOUTH_ORDER:
        if not low <= plan["pins"][name]["x"] <= high:
            sys.exit(f"floorplan_revb.py: {name} stands outside the reserved south slots")
    if any(pin["edge"] == "east" for pin in plan["pins"].values()):
        sys.exit("floorplan_revb.py: pins left on the east edge")

    xs = [plan["pins"][name]["x"] for name in SOUTH_ORDER]
    plan["level"] = "mbm_top_revb"
    plan["figures"] = {
        **plan["figures"],
        "axi_pins": len(SOUTH_ORDER),
        "axi_pitch_um": round(pitch_tracks * M5_PITCH, 4),
        "axi_x_um": [min(xs), max(xs)],
        "axi_segments_um": [[round(start, 4), round(end, 4)] for start, end in segments],
    }
    return plan


def main():
    parser = argparse.ArgumentParser(description="Revision B pin plan of mbm_top.")
    parser.add_argument("--base", required=True, help="floorplan.json of mbm_top, revision A")
    parser.add_argument("--out", required=True, help="folder for floorplan.json, .tcl and .mk")
    args = parser.parse_args()

    plan = revision_b(json.loads(Path(args.base).read_text()))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.json").write_text(json.dumps(plan, indent=1) + "\n")
    write_top_tcl(plan, out / "floorplan.tcl")
    figures = plan["figures"]
    print(f"mbm_top_revb: {figures['axi_pins']} AXI4 pins on the south edge, "
          f"x = {figures['axi_x_um'][0]} to {figures['axi_x_um'][1]} um, pitch {figures['axi_pitch_um']} um")


if __name__ == "__main__":
    main()
