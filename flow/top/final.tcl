# Top final database, DEF and netlist

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

# the router's own count of rule faults on the finished layout
drt::check_drc -output_file $::env(TOP_REPORTS)/final_drc.rpt

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def

# The netlist leaves out taps and fillers, which have no logic.
write_verilog -remove_cells [list TAPCELL* FILLER* DECAP*] [file rootname $::env(STAGE_OUT)].v
