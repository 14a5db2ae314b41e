# Top final timing report

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

# parasitics from the routed wires, written once and read at both corners
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef

set summary [slack_summary]
set clocks [clock_summary]
puts "routed: $summary"
puts $clocks
with_output_to_variable details {
    report_clock_latency -corner ss -digits 1
    report_clock_latency -corner ff -digits 1
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    report_checks -scenes ss -path_delay max -format end -group_path_count 20 -digits 1
    report_checks -scenes ss -path_delay min -format end -group_path_count 10 -digits 1
    report_checks -scenes ff -path_delay min -format end -group_path_count 10 -digits 1
    report_checks -scenes ss -path_delay max -group_path_count 3 -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

set report [open $::env(STAGE_OUT) w]
puts $report "routed top with [file tail $::env(TOP_SDC)], extracted parasitics\n"
puts $report [cell_summary]
puts $report $summary
puts $report $clocks
puts $report $details
close $report
puts "final report in $::env(STAGE_OUT)"
