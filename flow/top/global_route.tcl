# Top global routing

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

# Signals stay on M2 to M7, since the power grid holds M8 and M9.
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
# Map the crowded places after a single pass of congestion repair, the worst first
check_routability -congestion_iterations 1 -allow_congestion -report_file $::env(TOP_REPORTS)/congestion_first.rpt

global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose
estimate_parasitics -global_routing
puts "on the global routes: [slack_summary]"

# Repair setup and hold on the routes' wires. Leave out repair_design here: on the
# global routes it buffered some 20,000 nets into and over the tiles (RSZ-9972), a
# third more cells, where the reports show no broken slew or load limit. The setup
# margin here is the one the routed top must keep in sign-off, since detailed routing
# has given back little or nothing of it on this design.
repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)

# Put a buffer back at each input port whose net reaches logic. Setup repair splits
# a port's loads and can leave some on the port's own net, and every port must meet a
# buffer first (axil_araddr[5] did not).
set port_buffer [[ord::get_db] findMaster $::env(BUFFER_CELL)]
set rebuffered {}
proc buffer_ports {} {
    global block port_buffer rebuffered
    set added {}
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set logic [lmap load [$net getITerms] {
            expr {[string match BUF* [[[$load getInst] getMaster] getName]] ? [continue] : $load}
        }]
        if {![llength $logic]} continue
        set name [$port getName]
        set buffer [odb::dbInst_create $block $port_buffer "port_buffer_[llength $rebuffered]"]
        set buffered [odb::dbNet_create $block "port_buffer_[llength $rebuffered]_out"]
        lassign [$port getFirstPinLocation] placed x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        foreach load $logic {
            $load disconnect
            $load connect $buffered
        }
        lappend rebuffered $name
        lappend added $name
    }
    return $added
}
set added [buffer_ports]
puts "input ports buffered again after the repair: [llength $added] ([join $added {, }])"

# A port buffer put back lies at the port, away from its loads, and added 47 ps to
# res_ready's path to the drain, which no repair had seen. Repair once more with the
# buffers in place, and buffer again any port that this repair leaves bare.
if {[llength $added]} {
    detailed_placement
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
    repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN) -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN)
    set added [buffer_ports]
    puts "input ports buffered again after the second repair: [llength $added] ([join $added {, }])"
}
detailed_placement

# Route again in full, since the incremental update after the repair rerouted none of
# the changed nets (GRT-0752) and left their overflow unreported.
global_route -congestion_report_file $::env(TOP_REPORTS)/congestion.rpt -verbose

# The kit's LEF may carry antenna rules; repair only if the check finds faults.
set antenna_faults [check_antennas]
if {$antenna_faults > 0} {
    repair_antennas -ratio_margin 30
    detailed_placement
    global_route
    set antenna_faults [check_antennas]
}
puts "antenna faults after global routing: $antenna_faults"

estimate_parasitics -global_routing
set summary [slack_summary]
set clocks [clock_summary]
puts "after the repair: $summary"
puts $clocks
with_output_to_variable details {
    report_checks -scenes ss -path_delay max -format end -group_path_count 20 -digits 1
    report_checks -scenes ss -path_delay min -format end -group_path_count 10 -digits 1
    report_checks -scenes ff -path_delay min -format end -group_path_count 10 -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $::env(TOP_REPORTS)/global_route.rpt w]
puts $report "top after global routing, global-route parasitics\n"
puts $report [cell_summary]
puts $report $summary
puts $report $clocks
puts $report "antenna faults: $antenna_faults"
puts $report $details
close $report

write_db $::env(STAGE_OUT)
