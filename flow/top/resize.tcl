# Top buffering and repair

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# Buffer the ports, then repair slew, load and fan-out. Repeat long wires every 100 um:
# left to slew alone, a BUFx3 drove over 300 um on the nets that cross the die.
buffer_ports -inputs -outputs -buffer_cell $::env(BUFFER_CELL)
repair_design -max_wire_length 100
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L

# setup at the slow corner, before the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 0

# a tree for the scan enable, then slew and load on its wires
source $::env(FLOW_DIR)/scan_enable_tree.tcl
repair_design -max_wire_length 100

write_db $::env(STAGE_OUT)
