# ------------------------------------------------------------------
# rob_slice.toml  slice sign-off configuration
# ------------------------------------------------------------------
include = "signoff/rob_slice.limits.toml"
design  = "designs/rob_slice.json"

# The ECO stage's results: it repairs the routed slice and copies the
# synthesized netlist beside its own.
[files]
synth = "build/flow_slice/results/asap7/rob_slice/eco/1_2_yosys.v"
odb   = "build/flow_slice/results/asap7/rob_slice/eco/6_final.odb"
gds   = "build/flow_slice/results/asap7/rob_slice/eco/6_final.gds"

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
# From the routed top's wire lengths (run top_route_2): the longest of
# the eight placements of each interface, 0.75 ps/um of repeated wire at SS.
[[timing.port]]
name       = ["in_credit"]
modes      = ["func"]
output_ns  = [0.0, 0.560]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["in_*"]
modes      = ["func"]
input_ns   = [0.0, 0.350]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["rel_request*"]
modes      = ["func"]
output_ns  = [0.0, 0.450]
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
output_ns  = [0.0, 0.250]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["reg_*"]
modes      = ["func"]
input_ns   = [0.0, 0.280]
output_ns  = [0.0, 0.390]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

[[timing.port]]
name       = ["core_clk"]
modes      = ["func"]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["core_rst_n"]
modes      = ["func"]
input_ns   = [0.0, 0.400]
driver     = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_ns   = [0.0, 0.580]
output_ns  = [0.0, 0.580]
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

# ------------------------------------------------------------------
# Scan and structure
# ------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock branch to the next"

[[allow]]
what   = "constant_output"
names  = ["eg_meta[17]", "eg_meta[18]", "eg_meta[19]", "eg_meta[20]", "eg_meta[21]", "eg_meta[22]", "eg_meta[23]", "eg_meta[24]", "eg_meta[25]", "eg_meta[26]", "eg_meta[27]", "eg_meta[28]", "eg_meta[29]", "eg_meta[30]", "eg_meta[31]"]
reason = "metadata bits above the stored fields are zero by the metadata format"

[[allow]]
what   = "unread_input"
names  = ["in_hdr[0]", "in_hdr[1]", "in_hdr[2]", "in_hdr[3]", "in_hdr[4]", "in_hdr[5]", "in_hdr[6]"]
reason = "reserved header bits, ignored by the slice"
