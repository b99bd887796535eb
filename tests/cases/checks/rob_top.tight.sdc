# ----------------------------------------------------------------------------
# rob_top.tight.sdc  functional constraints with 700 ps of setup uncertainty
# ----------------------------------------------------------------------------

source constraints/rob_top.func.sdc

set_clock_uncertainty -setup 700 [get_clocks core_clk]
