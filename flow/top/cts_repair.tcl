# Top timing repair on the clock tree

# Port delays count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
estimate_parasitics -placement
puts "on the tree: [slack_summary]"
puts [clock_summary]

# SRAM inputs that miss hold at either corner, before the repair
proc sram_hold_misses {} {
    set count 0
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(SRAM_MASTER)" *] -filter "direction == input"] {
        set slack [get_property $pin slack_min]
        if {abs($slack) < 1e6 && $slack < 0} { incr count }
    }
    return $count
}
puts "SRAM inputs that miss hold: [sram_hold_misses]"

# slew and load on the nets that the tree added
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
repair_design

# Setup at SS with a margin for the routed wires, then hold at both corners
repair_timing -setup -setup_margin $::env(TOP_SETUP_MARGIN)
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)

# Count the hold cells, and those that drive an SRAM pin
set hold_cells 0
set sram_hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    incr hold_cells
    foreach pin [$inst getITerms] {
        if {[$pin getIoType] ne "OUTPUT" || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $::env(SRAM_MASTER)} {
                incr sram_hold_cells
                break
            }
        }
    }
}
set hold_text "hold repair added $hold_cells cells, $sram_hold_cells of them at SRAM pins"
puts $hold_text

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set summary [slack_summary]
set clocks [clock_summary]
puts "after the repair: $summary"
puts $clocks
puts "after the repair: [cell_summary]"
with_output_to_variable details {
    report_clock_latency -corner ss -digits 1
    report_clock_latency -corner ff -digits 1
    report_checks -scenes ss -path_delay max -format end -group_path_count 20 -digits 1
    report_checks -scenes ss -path_delay min -format end -group_path_count 10 -digits 1
    report_checks -scenes ff -path_delay min -format end -group_path_count 10 -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set report [open $::env(TOP_REPORTS)/cts_repair.rpt w]
puts $report "top after the tree and its repair, placement parasitics\n"
puts $report [cell_summary]
puts $report $summary
puts $report $clocks
puts $report $hold_text
puts $report $details
close $report

write_db $::env(STAGE_OUT)
