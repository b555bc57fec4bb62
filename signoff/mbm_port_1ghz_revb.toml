# ------------------------------------------------------------------
# mbm_port_1ghz_revb.toml : port partition revision B sign-off, 1 GHz grade
# ------------------------------------------------------------------

include = "signoff/mbm_port_1ghz.limits.toml"
design  = "designs/mbm_port_1ghz.json"

# The RTL is that of revision A, so the grade's synthesis of it is the
# reference of the equivalence check.
[files]
synth = "build/mbm_port_1ghz/synth/mbm_port.v"
def   = "build/mbm_port_1ghz_revb/results/6_final.def"
gds   = "build/mbm_port_1ghz_revb/results/6_final.gds"

# ------------------------------------------------------------------
# Frozen against the grade's revision A
# ------------------------------------------------------------------

# The ECO repairs only what misses under the revision B budgets. Sign-off
# refuses a start DEF that equals the final DEF byte for byte, so the
# start is revision A's routed netlist, and placement, pins and outline
# are compared by make port-1ghz-revb-compare.
[frozen]
start  = "build/mbm_port_1ghz/results/6_final.v"
keep   = ["ports", "netlist", "clock_tree", "logic"]
reason = "revision B is an ECO on the routed revision A with the clock tree frozen"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mbm_port_1ghz_revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mbm_port_1ghz_revb.sdc"]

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
name      = "*"                   # spine edge, least figures of the 1 GHz budget table
input_ns  = [0.0, 0.28]
output_ns = [0.0, 0.7]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 3

[[timing.port]]
name      = "slot_grant"          # the pool's slot arrives by 450 ps
input_ns  = [0.0, 0.45]

[[timing.port]]
name      = "head_*_flit*"        # head flits valid by 240 ps
output_ns = [0.0, 0.76]

[[timing.port]]
name      = "head_*"              # head valid, next valid and epoch by 200 ps
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "outcome_*"           # other spine inputs by 320 ps, outputs by 200 ps
input_ns  = [0.0, 0.32]

[[timing.port]]
name      = "spill_*"
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "refill_*"
input_ns  = [0.0, 0.32]
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "slot_*"
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "status_*"
output_ns = [0.0, 0.8]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.32]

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
