# Top filler cells

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

# Fill every gap in the rows, then join the fillers' supplies
filler_placement $::env(TOP_FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(STAGE_OUT)
