# Tile buffering and repair

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# buffers at the ports, then slew, load and fan-out
buffer_ports -inputs -outputs -buffer_cell $::env(BUFFER_CELL)
# buffer_ports passes over inputs under case analysis, and shift mode times the scan
# enable as a port that switches, so it gets its buffer here
insert_buffer -buffer_cell $::env(BUFFER_CELL) -net [get_nets scan_en] -buffer_name scan_en_port
repair_design
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L

# setup at the slow corner, before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

write_db $::env(STAGE_OUT)
