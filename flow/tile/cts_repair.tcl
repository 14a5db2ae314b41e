# Tile timing repair on the clock tree

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement
puts "on the tree: [slack_summary]"

# slew and load on the nets that scan and the tree added
set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
repair_design

# Setup at SS with a margin for the routed wires, then hold at both corners. The
# scan shift paths are held in the mission constraints too, since the scan flops
# check hold on SI whatever the enable.
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set summary [slack_summary]
puts "after the repair: $summary"
puts "after the repair: [cell_summary]"
with_output_to_variable details {
    report_clock_latency -corner ss -digits 1
    report_checks -scenes ss -path_delay max -format end -group_path_count 20 -digits 1
    report_checks -scenes ff -path_delay min -format end -group_path_count 10 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $::env(TILE_REPORTS)/cts_repair.rpt w]
puts $report "tile after the tree and its repair, placement parasitics\n"
puts $report [cell_summary]
puts $report $summary
puts $report $details
close $report

write_db $::env(STAGE_OUT)
