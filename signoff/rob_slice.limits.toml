# ------------------------------------------------------------------
# rob_slice.limits.toml  slice limits of the specification
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 46000                     # twice the slice estimate of 23,000

[limits]
ir_drop_pct = 1.0                 # slice share of the 3% static IR-drop limit (top 2%)

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 1.6
fakeram7_256x32 = 0.8

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = ["*"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------
# 56% utilization of cells, taps and macros on the routed slice of the
# frozen RTL: core 176.662 x 188.600 um, die 178.822 x 190.760 um
[[goal]]
figure = "die_area_um2"
max    = 34113
