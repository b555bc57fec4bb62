# ------------------------------------------------------------------
# mbm_top_revb_against_a.toml : revision B against revision A, 1.3
# ------------------------------------------------------------------

include = "signoff/mbm_top.limits.toml"
design  = "design.json"
patience = 3

# Partitions of revision B, release 1.3
[vars]
port_build = "build/eco/mbm_port_revb"

[files]
synth = "build/reference/mbm_top/mbm_top.v"
def   = "build/eco/mbm_top_revb/results/6_final.def"
gds   = "build/eco/mbm_top_revb/results/6_final.gds"

# ------------------------------------------------------------------
# Frozen against revision A of release 1.3
# ------------------------------------------------------------------

# Run with --only frozen. The whole judgment of revision B is
# mbm_top_revb.toml, whose frozen start is its own 1.2 layout, and this
# second one holds the revision B rules against revision A's patched
# layout. The AXI4 pins move to the south edge, so pins and their order
# are not kept. Both patches take the same spares with the same
# connections, so the logic of the change is the same on both sides.
[frozen]
start  = "build/eco/mbm_top/results/6_final.def"
keep   = ["ports", "clock_tree", "logic", "outline"]
reason = "revision B is an ECO on the routed revision A with the clock tree frozen"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mbm_top_revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mbm_top_revb.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mbm_port"
lef  = "$port_build/views/mbm_port.lef"
gds  = "$port_build/results/6_final.gds"
lib  = { slow = "$port_build/views/mbm_port_slow.lib", fast = "$port_build/views/mbm_port_fast.lib", typical = "$port_build/views/mbm_port_typ.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
