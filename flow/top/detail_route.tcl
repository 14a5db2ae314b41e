# Top detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

# signals on M2 to M7 only, under the grid's M8 and M9
lassign [split $::env(TOP_SIGNAL_LAYERS) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $::env(TOP_REPORTS)/route_drc.rpt -verbose 1

write_db $::env(STAGE_OUT)
