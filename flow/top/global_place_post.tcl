# ----------------------------------------------------------------------------
# global_place_post.tcl  hooks after global placement
# ----------------------------------------------------------------------------

# Grant registers first, so that the chains are stitched by their new places
source $::env(TOP_FLOW_DIR)/grant_place.tcl
source $::env(TOP_FLOW_DIR)/scan_stitch.tcl
