# Tile detailed routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

detailed_route -bottom_routing_layer [lindex [split $::env(TILE_SIGNAL_LAYERS) -] 0] \
    -top_routing_layer [lindex [split $::env(TILE_SIGNAL_LAYERS) -] 1] \
    -output_drc $::env(TILE_REPORTS)/route_drc.rpt -verbose 1

write_db $::env(STAGE_OUT)
