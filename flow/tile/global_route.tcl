# Tile global routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
global_route -congestion_report_file $::env(TILE_REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "on the global routes: [slack_summary]"

# Repair what the routes' wires took, and route the changed nets again. The slew
# margin covers the extraction of the routed wires, which put the scan enable's
# loads 20 ps over the kit's limit where the global routes had them within it.
global_route -start_incremental
repair_design -slew_margin 15
repair_timing -setup -setup_margin $::env(TILE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TILE_HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# The kit's LEF may carry antenna rules; repair only if the check finds faults.
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
    repair_antennas -ratio_margin 30
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    set antenna_faults [check_antennas]
}
puts "antenna faults after global routing: $antenna_faults"

estimate_parasitics -global_routing
set summary [slack_summary]
puts "after the repair: $summary"
with_output_to_variable details {
    report_checks -scenes ss -path_delay max -format end -group_path_count 20 -digits 1
    report_checks -scenes ff -path_delay min -format end -group_path_count 10 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $::env(TILE_REPORTS)/global_route.rpt w]
puts $report "tile after global routing, global-route parasitics\n"
puts $report [cell_summary]
puts $report $summary
puts $report "antenna faults: $antenna_faults"
puts $report $details
close $report

write_db $::env(STAGE_OUT)
