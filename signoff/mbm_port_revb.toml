# ------------------------------------------------------------------
# mbm_port_revb.toml : port partition revision B sign-off configuration
# ------------------------------------------------------------------

include = "signoff/mbm_port.limits.toml"
design  = "designs/mbm_port.json"

# The RTL is that of revision A, so its synthesis is the reference of
# the equivalence check.
[files]
synth = "build/mbm_port/synth/mbm_port.v"
def   = "build/mbm_port_revb/results/6_final.def"
gds   = "build/mbm_port_revb/results/6_final.gds"

# ------------------------------------------------------------------
# Frozen against revision A
# ------------------------------------------------------------------

# The ECO repairs only what misses under the revision B budgets. Sign-off
# refuses a start DEF that equals the final DEF byte for byte, so the
# start is revision A's routed netlist, and placement, pins and outline
# are compared by make port-revb-compare.
[frozen]
start  = "build/mbm_port/results/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "revision B is an ECO on the routed revision A with the clock tree frozen"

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
# Port budgets of the partition, derived from the top's
# ------------------------------------------------------------------

[[timing.port]]
name      = "link_*"              # revision B inputs: 610 ps at the die pins plus the wire from the die edge
input_ns  = [0.0, 0.65]
output_ns = [0.0, 0.54]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "*"                   # spine edge: inputs from the top by 320 ps, outputs valid by 200 ps
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.911]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "scan_*"              # scan shift at 100 MHz
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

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

# ------------------------------------------------------------------
# Spare ports
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["spare_out[1]", "spare_out[2]", "spare_out[3]"]
reason = "spare outputs are tied low until a metal-only change wires them to spare cells, and spare_out[0] carries the credit-drop pulse from release 1.3"

[[allow]]
what   = "unread_input"
names  = ["spare_in[0]", "spare_in[1]", "spare_in[2]", "spare_in[3]"]
reason = "spare inputs drive nothing until a metal-only change wires them to spare cells"
