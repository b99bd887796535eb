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
