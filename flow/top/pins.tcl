# Top pin plan

source $::env(FLOW_DIR)/load.tcl

# Edges from the placed macros: the A stack at the west, the result pairs in the south
set die [$block getDieArea]
set die_x1 [um [$die xMax]]
set die_y1 [um [$die yMax]]
set srams [instances_of $::env(SRAM_MASTER)]
set tiles [instances_of $::env(TILE_MASTER)]
proc span {insts axis} {
    set low {}
    set high {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend low [um [$box ${axis}Min]]
        lappend high [um [$box ${axis}Max]]
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}
lassign [span $tiles x] array_x0 array_x1
lassign [span $tiles y] array_y0 array_y1
set result_srams {}
set a_srams {}
foreach inst $srams {
    set box [$inst getBBox]
    if {[um [$box yMax]] <= $array_y0} { lappend result_srams $inst }
    if {[um [$box xMax]] <= $array_x0 && [um [$box yMax]] <= $array_y1} { lappend a_srams $inst }
}
lassign [span $result_srams x] result_x0 result_x1
lassign [span $a_srams x] a_x0 a_x1

proc region {edge low high} { format "%s:%.3f-%.3f" $edge $low $high }

# Load port under the A stack, where the write pipeline starts
set load [get_ports {ld_valid ld_ready ld_data* ld_last}]
set_io_pin_constraint -pin_names $load -region [region bottom $a_x0 $a_x1]

# Clock at the middle of the south edge, below the gap between the result pairs,
# so that the tree's root lies under the array's centre line.
set pair_gap_x0 $result_x0
set pair_gap_x1 $result_x1
foreach inst $result_srams {
    set box [$inst getBBox]
    set left [um [$box xMin]]
    set right [um [$box xMax]]
    if {$right < ($result_x0 + $result_x1) / 2} { set pair_gap_x0 [expr {max($pair_gap_x0, $right)}] }
    if {$left > ($result_x0 + $result_x1) / 2} { set pair_gap_x1 [expr {min($pair_gap_x1, $left)}] }
}
set clock_x [expr {round(($pair_gap_x0 + $pair_gap_x1) / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name clk -layer M5 -location [list $clock_x 0.12] -pin_size {0.024 0.24}

# Result port under the result pairs, where the drain sits
set result [get_ports {res_valid res_ready res_data* res_last}]
set_io_pin_constraint -pin_names $result -region [region bottom $result_x0 $result_x1]

# core reset and scan to the east of the result pairs, the reset nearest the
# synchronizers in the east strip
set scan [get_ports {scan_en test_mode scan_in* scan_out* rst_n}]
set_io_pin_constraint -pin_names $scan -region [region bottom $result_x1 $die_x1]

# register block and interrupt on the east edge, beside the array
set register [get_ports {axil_* irq}]
set_io_pin_constraint -pin_names $register -region [region right $array_y0 $array_y1]

# bus bits next to each other, in index order
foreach bus {ld_data res_data axil_awaddr axil_wdata axil_araddr axil_rdata scan_in scan_out} {
    set_io_pin_constraint -group -order -pin_names [get_ports $bus*]
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 5

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pin plan: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
puts "pin plan: [llength [$block getBTerms]] ports placed"

write_db $::env(STAGE_OUT)
