# ------------------------------------------------------------------
# mbm_port_spare_output_eco.toml : spare flop and output trial
# ------------------------------------------------------------------

include = "signoff/mbm_port.limits.toml"
design  = "designs/mbm_port.json"

[files]
synth = "build/mbm_port/results/1_2_yosys.v"
def   = "build/eco/trial_spare_output/results/6_final.def"
gds   = "build/eco/trial_spare_output/results/6_final.gds"

# ------------------------------------------------------------------
# Frozen against the released layout
# ------------------------------------------------------------------

# A metal-only change that alters the function: spare_in[1] is
# registered by a spare flop and driven out on spare_out[1]. The cells,
# their places and the fill, the pins, the outline, the ports and the
# clock tree stay as released, and the logic is not compared.
[frozen]
start  = "build/mbm_port/results/6_final.def"
keep   = ["base_layers", "pins", "outline", "clock_tree", "ports"]
layers = ["M8", "M9"]
reason = "trial of a spare flop and a spare output through the metal-only ECO stage"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mbm_port.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mbm_port.sdc"]

# ------------------------------------------------------------------
# Port budgets of the partition, derived from the top's
# ------------------------------------------------------------------

[[timing.port]]
name      = "link_*"              # top's 500 ps plus the wire from the die edge
input_ns  = [0.0, 0.54]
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
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "mbm_queue_store"
text   = ["if (want[n] && !read_demand[n]"]
reason = "spare reads exist only at look-ahead depths of 4 and below; at depth 6 the read budget equals the depth"
