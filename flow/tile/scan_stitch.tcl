# Tile scan chain stitching

source $::env(FLOW_DIR)/load.tcl

# Every scan flop with the centre of its place after global placement
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chain_count $::env(TILE_SCAN_CHAINS_COUNT)
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
    error "scan stitch: $flop_count scan flops for $chain_count chains"
}

# Cut the core into upright strips of equal flop counts, one chain a strip. Each
# strip is walked in columns about 2 um wide, down one and up the next, so that a
# chain follows the stacks of slice registers and ends at the north edge, where
# the scan ports are.
set db_units [$block getDbUnitsPerMicron]
set column_width [expr {2.0 * $db_units}]
set by_x [lsort -integer -index 1 $flops]
set chains {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set size [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
    set strip [lrange $by_x $first [expr {$first + $size - 1}]]
    incr first $size

    set x0 [lindex $strip 0 1]
    set x1 [lindex $strip end 1]
    set columns [expr {max(2, 2 * int(round(($x1 - $x0) / $column_width / 2)))}]
    set pitch [expr {max(1.0, ($x1 - $x0) / double($columns))}]
    set keyed {}
    foreach item $strip {
        lassign $item inst x y
        set column [expr {min($columns - 1, int(($x - $x0) / $pitch))}]
        set height [expr {$column % 2 ? $y : -$y}]
        lappend keyed [list $column $height $x $inst]
    }
    set order [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $item 3 }]
    lappend chains $order
}

# Join each chain from scan_in through SI to QN onwards, and its last QN to scan_out
proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]__scan_q"]
        $output connect $net
    }
    return $net
}

set links 0
set table [open $::env(TILE_SCAN_CHAINS) w]
puts $table "chain\tposition\tinstance\tx_um\ty_um"
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: the tile has no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$scan_in getNet]
    set position 0
    foreach inst [lindex $chains $chain] {
        set shift_in [$inst findITerm SI]
        if {[$shift_in getNet] ne "NULL"} {
            error "scan stitch: [$inst getName] is on a chain already"
        }
        $shift_in connect $net
        set net [output_net $inst]
        lassign [$inst getLocation] x y
        puts $table [join [list $chain $position [$inst getName] \
            [format %.3f [expr {$x / double($db_units)}]] [format %.3f [expr {$y / double($db_units)}]]] \t]
        incr position
        incr links
    }

    # The synthesized port buffer of scan_out took a tie; give it the chain's end.
    set port_net [$scan_out getNet]
    set driver [$port_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set buffer_input [[$driver getInst] findITerm A]
        $buffer_input disconnect
        $buffer_input connect $net
    } else {
        if {$driver ne "NULL"} {
            $driver disconnect
        }
        $scan_out disconnect
        $scan_out connect $net
    }
    puts [format "scan stitch: chain %d, %d flops, from scan_in\[%d\] to scan_out\[%d\]" \
        $chain [llength [lindex $chains $chain]] $chain $chain]
}
close $table

# Remove the tie cells that drove only the scan outputs
set removed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
}
puts "scan stitch: $links flops on $chain_count chains, $removed unused tie cells removed"
puts "scan stitch: chain order in $::env(TILE_SCAN_CHAINS)"

write_db $::env(STAGE_OUT)
