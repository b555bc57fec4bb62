# ------------------------------------------------------------------
# mbm_top_1ghz.limits.toml : top-level limits, 1 GHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 32000                     # ceiling: twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0                 # top share of the 3% per-rail limit (1.0% is the partition share)

[timing]
max_delay_ns = 1.0                # crossings and asynchronous inputs within one core period

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0              # 1 GHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0             # APB, asynchronous to clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0             # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------
# Port budgets, functional mode
# ------------------------------------------------------------------

[[timing.port]]
name      = "link*"               # ingress and NAK egress channels of the eight ports
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "dispatch_*"          # request and reply dispatch to the protocol engine
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name      = "axi_*"               # spill memory port
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "apb_*"               # register port, on pclk
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Performance
# ------------------------------------------------------------------

[[goal]]
figure = "bench_dispatch_flits_per_cycle"            # sustained workload, both channels
min    = 1.99

[[goal]]
figure = "bench_max_empty_queue_latency_cycles"      # link pins to dispatch valid
max    = 6

[[goal]]
figure = "bench_max_reply_slot_return_cycles"        # reply grant to request credit
max    = 6

# ------------------------------------------------------------------
# Outline, as in the 900 MHz grade
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                              # eight partitions around a spine set by its routing
max    = 145000
