# ------------------------------------------------------------------
# rob_slice.toml  slice sign-off configuration
# ------------------------------------------------------------------
include = "signoff/rob_slice.limits.toml"
design  = "designs/rob_slice.json"

[files]
synth = "build/flow_slice/results/asap7/rob_slice/base/1_2_yosys.v"
odb   = "build/flow_slice/results/asap7/rob_slice/base/6_final.odb"
gds   = "build/flow_slice/results/asap7/rob_slice/base/6_final.gds"

# ------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.sv"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rob_slice.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_slice.shift.sdc"]

# ------------------------------------------------------------------
# Partition port budgets, functional mode
# ------------------------------------------------------------------
# From the top floorplan's wire lengths: the longest of the eight
# placements of each interface, 0.75 ps/um of repeated wire at SS.
[[timing.port]]
name       = ["in_credit"]
modes      = ["func"]
output_ns  = [0.0, 0.540]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["in_*"]
modes      = ["func"]
input_ns   = [0.0, 0.270]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["rel_request*"]
modes      = ["func"]
output_ns  = [0.0, 0.250]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["rel_grant"]
modes      = ["func"]
input_ns   = [0.0, 0.080]             # grant register beside the slice
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["eg_*"]
modes      = ["func"]
output_ns  = [0.0, 0.260]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["reg_*"]
modes      = ["func"]
input_ns   = [0.0, 0.310]
output_ns  = [0.0, 0.300]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["core_clk"]
modes      = ["func"]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["core_rst_n"]
modes      = ["func"]
input_ns   = [0.0, 0.330]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_ns   = [0.0, 0.570]
output_ns  = [0.0, 0.570]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

# ------------------------------------------------------------------
# Partition port budgets, scan shift mode
# ------------------------------------------------------------------
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0
