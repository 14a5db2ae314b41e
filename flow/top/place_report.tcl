# Top placement report

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

set report $::env(STAGE_OUT)
set utilization [expr {100.0 * [rsz::utilization]}]
with_output_to_variable area { report_design_area }

# setup at SS, worst paths in full and the worst ends
with_output_to_variable wns { report_wns -digits 1 }
with_output_to_variable tns { report_tns -digits 1 }
with_output_to_variable setup { report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout cap slew input_pin} -digits 1 }
with_output_to_variable setup_ends { report_checks -path_delay max -group_path_count 50 -endpoint_path_count 1 -format end -digits 1 }
with_output_to_variable checks { report_check_types -max_slew -max_capacitance -max_fanout -violators }

# Wire length of the worst paths: the half perimeter of each net along the path
proc path_pins {path} {
    lmap point [get_property $path points] { get_property $point pin }
}
proc path_wire {path} {
    set total 0.0
    set longest 0.0
    set longest_net ""
    foreach pin [path_pins $path] {
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -of_objects $pin]
        if {$net eq ""} continue
        set dbnet [$::block findNet [get_full_name $net]]
        if {$dbnet eq "NULL"} continue
        set xs {}
        set ys {}
        foreach iterm [$dbnet getITerms] {
            lassign [$iterm getAvgXY] ok x y
            if {$ok} { lappend xs $x; lappend ys $y }
        }
        foreach bterm [$dbnet getBTerms] {
            lassign [$bterm getFirstPinLocation] ok x y
            if {$ok} { lappend xs $x; lappend ys $y }
        }
        if {[llength $xs] < 2} continue
        set length [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
        set total [expr {$total + $length}]
        if {$length > $longest} { set longest $length; set longest_net [get_full_name $net] }
    }
    list $total $longest $longest_net
}
# List the resets, the other inputs and the registers apart, so that one kind of
# path can't hide the others.
set resets [get_ports {rst_n axil_rst_n}]
set inputs {}
foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {rst_n axil_rst_n}} { lappend inputs $port }
}
set wires "worst paths: slack, start, end, cells, half-perimeter wire (um), longest net\n"
set paths {}
foreach {starts count} [list $resets 5 $inputs 20 [all_registers -clock_pins] 60] {
    lappend paths {*}[find_timing_paths -path_delay max -from $starts -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
}
foreach path $paths {
    lassign [path_wire $path] total longest net
    set cells [expr {([llength [path_pins $path]] - 1) / 2}]
    append wires [format "%8.1f  %-60s %-60s %3d  %7.1f  %6.1f %s\n" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        $cells $total $longest $net]
}

# Routing demand from a quick global route on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7
with_output_to_variable congestion {
    global_route -congestion_report_file $reports/congestion.rpt -allow_congestion -verbose
}

set out [open $report w]
puts $out "placed top at SS with the func constraints\n"
puts $out [format "utilization %.1f%%" $utilization]
puts $out $area
puts $out $wns
puts $out $tns
puts $out $checks
puts $out $congestion
puts $out $wires
puts $out $setup_ends
puts $out $setup
close $out
puts "placement report in $report"
