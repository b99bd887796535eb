# ----------------------------------------------------------------------------
# grt_pre.tcl  routing layers and capacity for global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7, clocks from M4. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7

# The spine east of the centre carries the east slices' egress and the
# centre merge into the east merge register, about 6% over the capacity
# that the platform's 0.25 leaves on every layer. M2 keeps 0.25 for pin
# access under the rails, and M3 to M7 give up 0.15.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.15
