# ------------------------------------------------------------------
# mbm_top_1ghz_revb.toml : top-level revision B sign-off, 1 GHz grade
# ------------------------------------------------------------------

include = "signoff/mbm_top_1ghz.limits.toml"
design  = "designs/mbm_top_1ghz.json"
patience = 3

# Partitions of the grade's revision B
[vars]
port_build = "build/mbm_port_1ghz_revb"

[files]
synth = "build/mbm_top_1ghz/mbm_top.synth.v"
def   = "build/mbm_top_1ghz_revb/results/6_final.def"
gds   = "build/mbm_top_1ghz_revb/results/6_final.gds"

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/mbm_top_1ghz_revb.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/mbm_top_1ghz_revb.sdc"]

# ------------------------------------------------------------------
# Revision B budgets
# ------------------------------------------------------------------

[[timing.port]]
name      = "link*_rx_flit*"      # revised chip floorplan: link ingress 110 ps later
modes     = ["func"]
input_ns  = [0.0, 0.61]

[[timing.port]]
name      = "link*_rx_valid"
modes     = ["func"]
input_ns  = [0.0, 0.61]

[[timing.port]]
name      = "link*_rx_ready"
modes     = ["func"]
input_ns  = [0.0, 0.61]

[[timing.port]]
name      = "dispatch_req_valid"  # revised chip floorplan: protocol engine 110 ps further
modes     = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "dispatch_req_flit*"
modes     = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "dispatch_rsp_valid"
modes     = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name      = "dispatch_rsp_flit*"
modes     = ["func"]
output_ns = [0.0, 0.555]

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
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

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
lef  = "$port_build/views/mbm_port.lef"
gds  = "$port_build/results/6_final.gds"
lib  = { slow = "$port_build/views/mbm_port_slow.lib", fast = "$port_build/views/mbm_port_fast.lib", typical = "$port_build/views/mbm_port_typ.lib" }

# ------------------------------------------------------------------
# Frozen against the grade's revision A
# ------------------------------------------------------------------

# The AXI4 pins move to the south edge, so pins and their order are not
# kept. Repeaters are added on the AXI4 nets, and cells on the dispatch
# output paths are resized, some of them moved by legalization, which the
# specification allows up to 3% of the instances.
[frozen]
start  = "build/mbm_top_1ghz/results/6_final.def"
keep   = ["ports", "clock_tree", "logic", "outline"]
reason = "revision B is an ECO on the routed revision A with the clock tree frozen"

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# ------------------------------------------------------------------
# Fixed outputs
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_awid", "axi_awlen", "axi_awsize", "axi_awburst", "axi_wstrb", "axi_wlast",
          "axi_arid", "axi_arlen", "axi_arsize", "axi_arburst",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]",
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]"]
reason = "every spill transfer is one aligned 16-byte INCR beat with ID 0"

# ------------------------------------------------------------------
# Clock and reset crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage1", "u_core_reset_sync.stage2"]
stages = 2
modes  = ["func"]
reason = "asserted through the clear of both stages and released by the clock; the second stage also feeds the output enables, so the root stage behind it is not counted as a stage"

# The root stage takes the second stage, or rst_n itself through the test
# bypass, which func mode holds off.
[[crossing]]
scheme = "other"
from   = ["rst_n"]
to     = ["core_reset_root"]
modes  = ["func"]
reason = "root stage behind the core reset synchronizer, which it sees asserted through the clear and released by clk; rst_n reaches its input only through the test bypass"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb_reset_sync.stage1", "u_apb_reset_sync.stage2"]
modes  = ["func"]
reason = "asserted through the clear of both stages, released by pclk"

# The second stage also feeds the clk side's synchronizer below, so the
# root stage of the APB reset cannot count as a third stage.
[[crossing]]
scheme = "other"
from   = ["presetn"]
to     = ["apb_rst"]
modes  = ["func"]
reason = "root stage behind the APB reset synchronizer, which it sees asserted through the clear and released by pclk"

[[crossing]]
scheme = "synchroniser"
from   = ["regs_rst", "u_apb_reset_sync.stage2", "presetn"]
to     = ["u_apb_regs.u_core_reset_sync.stage1", "u_apb_regs.u_apb_reset_sync.stage1"]
reason = "reset level of each clock domain, seen by the other domain's handshake logic"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request_toggle", "u_apb_regs.acknowledge_toggle"]
reason = "request and acknowledge toggles of the APB bridge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_addr", "u_apb_regs.request_write", "u_apb_regs.request_data"]
reason = "held by pclk from the request toggle until its acknowledge, used by clk only after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
reason = "held by clk from the acknowledge toggle until the next request, used by pclk only after the synchronized toggle"

# ------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "mbm_reset_sync"
text   = ["test_mode ? rst_n_in"]
reason = "test_mode is 1 only in scan shift, and the functional bench holds it at 0"
