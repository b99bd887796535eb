# ----------------------------------------------------------------------------
# short_east_window.sed  east eligibility window cut to two markers
# ----------------------------------------------------------------------------
s/if (EAST\[s\]) begin/if (1'b0) begin/
