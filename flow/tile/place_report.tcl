# Tile placement report

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set report $::env(STAGE_OUT)
with_output_to_variable area { report_design_area }

# setup at SS, hold at both corners before the tree
with_output_to_variable setup { report_checks -corner ss -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 }
with_output_to_variable setup_ends { report_checks -corner ss -path_delay max -group_path_count 30 -format end -digits 1 }
with_output_to_variable wns { report_worst_slack -max -digits 1; report_wns -digits 1 }
with_output_to_variable tns { report_tns -digits 1 }
with_output_to_variable hold {
    report_checks -corner ss -path_delay min -group_path_count 3 -format end -digits 1
    report_checks -corner ff -path_delay min -group_path_count 3 -format end -digits 1
}
with_output_to_variable checks { report_check_types -max_slew -max_capacitance -max_fanout -violators }

# routing demand from a quick global route on M2 to M5
set_routing_layers -signal M2-M5 -clock M2-M5
with_output_to_variable congestion {
    global_route -congestion_report_file $::env(TILE_REPORTS)/congestion.rpt -allow_congestion -verbose
}

set out [open $report w]
puts $out "placed tile at SS with the func constraints\n"
puts $out [cell_summary]
puts $out $area
puts $out $wns
puts $out $tns
puts $out $checks
puts $out "hold, SS then FF, with ideal clocks\n$hold"
puts $out $congestion
puts $out $setup_ends
puts $out $setup
close $out
puts "placement report in $report"
