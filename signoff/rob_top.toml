# ------------------------------------------------------------------
# rob_top.toml  top-level sign-off configuration
# ------------------------------------------------------------------
include = ["signoff/rob_top.limits.toml", "flow/top/power_sources.toml"]
design  = "designs/rob_top.json"

[files]
synth = "build/flow_top/results/asap7/rob_top/base/1_2_yosys.v"
odb   = "build/flow_top/results/asap7/rob_top/base/6_final.odb"
gds   = "build/flow_top/results/asap7/rob_top/base/6_final.gds"

# ------------------------------------------------------------------
# Hardened slice and memories
# ------------------------------------------------------------------
[[macro]]
name = "rob_slice"
lef  = "build/views/rob_slice.lef"
gds  = "build/views/rob_slice.gds"
lib  = { slow = "build/views/rob_slice_ss.lib", typical = "build/views/rob_slice_tt.lib", fast = "build/views/rob_slice_ff.lib" }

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
sdc  = ["constraints/rob_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rob_top.shift.sdc"]
