# ------------------------------------------------------------------
# mbm_port_1ghz.limits.toml : port partition limits, 1 GHz grade
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 44000                     # ceiling: twice the partition estimate of 22,000

[limits]
ir_drop_pct = 1.0                 # partition share of the 3% per-rail limit (2.0% is the top share)

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0              # 1 GHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0             # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# ------------------------------------------------------------------
# Layers and power
# ------------------------------------------------------------------

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.33    # 3 mW at full rate at 900 MHz, scaled to 1 GHz

# ------------------------------------------------------------------
# Outline, as in the 900 MHz grade
# ------------------------------------------------------------------

[[goal]]
figure = "die_area_um2"                              # same outline at 56% partition utilization
max    = 12520
