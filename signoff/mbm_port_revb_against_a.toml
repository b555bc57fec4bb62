# ------------------------------------------------------------------
# mbm_port_revb_against_a.toml : revision B against revision A, 1.3
# ------------------------------------------------------------------

include = "signoff/mbm_port.limits.toml"
design  = "designs/mbm_port.json"

[files]
synth = "build/reference/mbm_port/mbm_port.v"
def   = "build/eco/mbm_port_revb/results/6_final.def"
gds   = "build/eco/mbm_port_revb/results/6_final.gds"

# ------------------------------------------------------------------
# Frozen against revision A of release 1.3
# ------------------------------------------------------------------

# Run with --only frozen. The whole judgment of revision B is
# mbm_port_revb.toml, whose frozen start is its own 1.2 layout, and this
# second one holds the revision B rules against revision A. Both
# revisions take the same patch on equal 1.2 layouts, and sign-off
# refuses a start DEF equal to the final DEF byte for byte, so the start
# is revision A's patched netlist, and placement, pins and outline are
# compared by make revb-checks.
[frozen]
start  = "build/eco/mbm_port/results/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "revision B is an ECO on revision A with the clock tree frozen"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mbm_port_revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mbm_port_revb.sdc"]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
