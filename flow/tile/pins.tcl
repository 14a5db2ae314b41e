# Tile pin plan

# A enters west and leaves east on M4, B and the result chain enter north and leave
# south on M5, each pair at the same heights or x positions. The core is split into a
# 4 x 4 grid of bit slices, lane 4p+q in slice row p (counted from the south) and
# slice column q (counted from the west).

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($db_units)}]
set core_y0 [expr {[$core yMin] / double($db_units)}]
set core_x1 [expr {[$core xMax] / double($db_units)}]
set core_y1 [expr {[$core yMax] / double($db_units)}]
set die [$block getDieArea]
set die_x1 [expr {[$die xMax] / double($db_units)}]
set die_y1 [expr {[$die yMax] / double($db_units)}]
set slice_width [expr {($core_x1 - $core_x0) / 4}]
set slice_height [expr {($core_y1 - $core_y0) / 4}]

set m4_offset 0.012
set m5_offset 0.012
set pin_pitch 0.048
set pin_width 0.024
set pin_length 0.24

# Keep N/S pins off the tracks of the M5 supply straps (a VDD and VSS pair from each
# offset, taken at their centres as pdngen does), which the pins face across the margin.
set strap_blocked {}
set strap_step [expr {$::env(TILE_STRAP_WIDTH) + $::env(TILE_STRAP_SPACING)}]
for {set x [expr {$core_x0 + $::env(TILE_STRAP_OFFSET)}]} {$x < $core_x1} {set x [expr {$x + $::env(TILE_STRAP_PITCH)}]} {
    set half [expr {$::env(TILE_STRAP_WIDTH) / 2 + 2 * $pin_pitch}]
    lappend strap_blocked [list [expr {$x - $half}] [expr {$x + $strap_step + $half}]]
}

# Ports of a bus in index order, found by query
proc bus_bits {pattern} {
    set found {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        regexp {\[(\d+)\]$} $name -> index
        lappend found [list $index $name]
    }
    return [lmap item [lsort -integer -index 0 $found] { lindex $item 1 }]
}

# Words of a bus with their byte parity: eight data bits, then the parity bit
proc with_parity {data parity first_byte bytes} {
    set names {}
    for {set byte $first_byte} {$byte < $first_byte + $bytes} {incr byte} {
        lappend names {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $parity $byte]
    }
    return $names
}

# Free tracks between low and high on a layer whose tracks start at offset
proc free_tracks {low high offset blocked} {
    set tracks {}
    set first [expr {int(ceil(($low - $offset) / $::pin_pitch))}]
    for {set k $first} {[set at [expr {$offset + $k * $::pin_pitch}]] <= $high} {incr k} {
        set free 1
        foreach span $blocked {
            if {$at >= [lindex $span 0] && $at <= [lindex $span 1]} { set free 0 }
        }
        if {$free} { lappend tracks $at }
    }
    return $tracks
}

# Spread ports evenly over the free tracks of a span; give each its partner on the far edge
proc spread_pins {names partners edge low high} {
    set vertical [expr {$edge in {north south}}]
    set offset [expr {$vertical ? $::m5_offset : $::m4_offset}]
    set tracks [free_tracks $low $high $offset [expr {$vertical ? $::strap_blocked : {}}]]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "pin plan: $count pins on the $edge edge between $low and $high um, which has [llength $tracks] free tracks"
    }
    set step [expr {double([llength $tracks]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set at [format %.3f [lindex $tracks [expr {int(($i + 0.5) * $step)}]]]
        foreach name [list [lindex $names $i] [lindex $partners $i]] side [list $edge [dict get {west east east west north south south north} $edge]] {
            if {$name eq ""} continue
            switch $side {
                west  { set spot [list [expr {$::pin_length / 2}] $at]; set size [list $::pin_length $::pin_width] }
                east  { set spot [list [expr {$::die_x1 - $::pin_length / 2}] $at]; set size [list $::pin_length $::pin_width] }
                south { set spot [list $at [expr {$::pin_length / 2}]]; set size [list $::pin_width $::pin_length] }
                north { set spot [list $at [expr {$::die_y1 - $::pin_length / 2}]]; set size [list $::pin_width $::pin_length] }
            }
            place_pin -pin_name $name -layer [expr {$side in {north south} ? "M5" : "M4"}] \
                -location $spot -pin_size $size -placed_status
        }
    }
}

# Width of a span that holds count pins at two tracks each, with room for straps
proc group_span {count} {
    expr {max(1.0, $count * 2 * $::pin_pitch * 1.25)}
}

# step control at the middle of the west edge
set control_names [with_parity [bus_bits a_in_ctl*] [bus_bits a_in_ctl_par*] 0 2]
set control_names [lsearch -all -inline -not $control_names {}]
set control_partners [lmap name $control_names { string map {a_in_ a_out_} $name }]
set middle_y [expr {$core_y0 + 2 * $slice_height}]
set control_span [group_span [llength $control_names]]
spread_pins $control_names $control_partners west [expr {$middle_y - $control_span / 2}] [expr {$middle_y + $control_span / 2}]

# A bits 64p+63:64p beside slice row p, bit 0 lowest
set a_data [bus_bits a_in_data*]
set a_parity [bus_bits a_in_par*]
for {set row 0} {$row < 4} {incr row} {
    set low [expr {$core_y0 + $row * $slice_height}]
    set high [expr {$low + $slice_height}]
    if {$row == 1} { set high [expr {$middle_y - $control_span / 2}] }
    if {$row == 2} { set low [expr {$middle_y + $control_span / 2}] }
    set names [with_parity $a_data $a_parity [expr {8 * $row}] 8]
    spread_pins $names [lmap name $names { string map {a_in_ a_out_} $name }] west $low $high
}

# north gaps between slice columns: tile control, the chain and the clock, scan and reset
set gap_groups [list \
    [concat [bus_bits tile_row*] [bus_bits tile_inject_kind*] [bus_bits tile_inject_bit*] [get_full_name [get_ports tile_clk_en]] [get_full_name [get_ports tile_link_fault]]] \
    [concat [bus_bits acc_in_data*] [bus_bits acc_in_tag*] [bus_bits acc_in_par*] [get_full_name [get_ports acc_in_valid]] [get_full_name [get_ports b_in_valid]]] \
    [concat [get_full_name [get_ports rst_n]] [get_full_name [get_ports scan_en]] [bus_bits scan_in*] [bus_bits scan_out*]]]
set gap_spans {}
for {set gap 1} {$gap <= 3} {incr gap} {
    set names [lindex $gap_groups [expr {$gap - 1}]]
    set center [expr {$core_x0 + $gap * $slice_width}]
    set span [group_span [expr {[llength $names] + ($gap == 2)}]]
    lappend gap_spans [list [expr {$center - $span / 2}] [expr {$center + $span / 2}]]
    set partners [lmap name $names { string map {acc_in_ acc_out_ b_in_ b_out_} $name }]
    if {$gap == 2} {
        # the clock at the centre of the edge
        set half [expr {[llength $names] / 2}]
        set names [linsert $names $half clk]
        set partners [linsert $partners $half {}]
    }
    set partners [lmap name $partners { expr {[string match *_out_* $name] ? $name : ""} }]
    spread_pins $names $partners north {*}[lindex $gap_spans end]
}

# B bits of lanes q, q+4, q+8 and q+12 above slice column q, each lane's bits in order
set b_data [bus_bits b_in_data*]
set b_parity [bus_bits b_in_par*]
for {set column 0} {$column < 4} {incr column} {
    set low [expr {$column == 0 ? $core_x0 : [lindex $gap_spans [expr {$column - 1}] 1]}]
    set high [expr {$column == 3 ? $core_x1 : [lindex $gap_spans $column 0]}]
    set names {}
    for {set row 0} {$row < 4} {incr row} {
        lappend names {*}[with_parity $b_data $b_parity [expr {2 * (4 * $row + $column)}] 2]
    }
    spread_pins $names [lmap name $names { string map {b_in_ b_out_} $name }] north $low $high
}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
    if {![llength [$bterm getBPins]]} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
    error "pin plan: [llength $unplaced] ports have no place: [lrange $unplaced 0 9]"
}
puts "pin plan: [llength [$block getBTerms]] ports placed"
