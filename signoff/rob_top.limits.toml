# ------------------------------------------------------------------
# rob_top.limits.toml  top-level limits of the specification
# ------------------------------------------------------------------
kind  = "block"
kit   = "asap7"
cells = 30000                     # twice the top's own 15,000; slices are hardened blocks

[limits]
ir_drop_pct = 2.0                 # top share of the 3% static IR-drop limit (slice 1%)

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ------------------------------------------------------------------
# Clocks by mode
# ------------------------------------------------------------------
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ------------------------------------------------------------------
# Port budgets by interface, functional mode
# ------------------------------------------------------------------
[[timing.port]]
name      = ["mc_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["rp_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["host_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

[[timing.port]]
name      = ["core_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]          # core_rst_n: half the core period
driver    = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 20.0]          # far slices' chains cross half the die to reach these pins
output_pct = [0.0, 20.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------
# Port budgets, scan shift mode
# ------------------------------------------------------------------
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------
# Throughput, from the testbench's FIGURE lines
# ------------------------------------------------------------------
[[goal]]
figure = "bench_in_lines_per_kcycle"          # run test=workload, traffic over four or more slices
min    = 1000

[[goal]]
figure = "bench_out_lines_per_kcycle"         # run test=workload
min    = 1000

[[goal]]
figure = "bench_one_slice_lines_per_kcycle"   # run test=one_slice, all traffic in one slice
min    = 500

# ------------------------------------------------------------------
# Outline at RTL freeze
# ------------------------------------------------------------------
# Slices at their 56% outline in two rows of four, channels of 10 um,
# 40 um west and east strips, 60 um spine: 825.289 x 441.519 um
[[goal]]
figure = "die_area_um2"
max    = 364380
