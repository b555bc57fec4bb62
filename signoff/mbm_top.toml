# ------------------------------------------------------------------
# mbm_top.toml : top-level sign-off configuration
# ------------------------------------------------------------------

include = "signoff/mbm_top.limits.toml"
design  = "design.json"
patience = 3

[files]
synth = "build/mbm_top/mbm_top.synth.v"
def   = "build/mbm_top/results/6_final.def"
gds   = "build/mbm_top/results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mbm_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mbm_top.sdc"]

# ------------------------------------------------------------------
# Test and shift-mode budgets, drivers and loads
# ------------------------------------------------------------------

[[timing.port]]
name      = "*"                   # shift mode keeps the functional budgets in ps
modes     = ["shift"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "*"                   # a neighbour's register beside the die edge
modes     = ["func"]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 2.0

[[timing.port]]
name      = "scan_*"              # tester at a tenth of the clock period
modes     = ["func"]
input_ns  = [0.0, 0.111]
output_ns = [0.0, 0.111]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mbm_port"
lef  = "build/mbm_port/views/mbm_port.lef"
gds  = "build/mbm_port/results/6_final.gds"
lib  = { slow = "build/mbm_port/views/mbm_port_slow.lib", fast = "build/mbm_port/views/mbm_port_fast.lib", typical = "build/mbm_port/views/mbm_port_typ.lib" }

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
