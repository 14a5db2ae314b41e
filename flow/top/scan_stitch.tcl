# Top scan chain stitching

source $::env(FLOW_DIR)/load.tcl

# Follow a clock pin back through buffers, inverters and clock gates to the port or
# cell that starts its clock, and count the inversions on the way.
proc clock_source {iterm} {
    set inverted 0
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "scan stitch: [plain_name [$iterm getInst]] has no clock"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            if {![llength $ports]} {
                error "scan stitch: the clock net [$net getName] has no driver"
            }
            return [list [[lindex $ports 0] getName] $inverted]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set inputs [lmap pin [$inst getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
        if {[string match ICG* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
            if {[string match INV* $master]} {
                set inverted [expr {!$inverted}]
            }
        } else {
            return [list "[plain_name $inst]/[[$driver getMTerm] getName]" $inverted]
        }
    }
}

# Every scan flop with the centre of its place after global placement, grouped by the
# source and edge of its clock
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    lassign [clock_source [$inst findITerm CLK]] source inverted
    set edge [expr {[string match SDFH* $master] != $inverted ? "rise" : "fall"}]
    set box [$inst getBBox]
    dict lappend domains "$source $edge" \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    incr flop_count
}

# The top's chains take the last ports of the scan bus, which the tiles leave free.
set chain_count $::env(TOP_SCAN_CHAINS_COUNT)
set port_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] { $bterm getName }] {scan_in\[*}]]
set first_chain [expr {$port_count - $chain_count}]
if {$first_chain < 0} {
    error "scan stitch: $chain_count chains for $port_count scan ports"
}
if {[dict size $domains] > $chain_count} {
    error "scan stitch: [dict size $domains] clock domains for $chain_count chains; a chain would cross a clock"
}

# Give each clock domain a chain of its own, so that no chain changes clock and none
# needs a lockup latch, then each further chain to the domain with the longest chains.
set shares [dict map {domain flops} $domains { expr 1 }]
for {set chain [dict size $domains]} {$chain < $chain_count} {incr chain} {
    set longest ""
    dict for {domain flops} $domains {
        set length [expr {[llength $flops] / double([dict get $shares $domain])}]
        if {$longest eq "" || $length > $longest_length} {
            set longest $domain
            set longest_length $length
        }
    }
    dict incr shares $longest
}

# Hilbert curve distance of a point on a grid of 2^order by 2^order
proc hilbert_index {order x y} {
    set side [expr {1 << $order}]
    set index 0
    for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$side - 1 - $x}]
                set y [expr {$side - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# Order each domain's flops along a Hilbert curve over their bounding square and cut
# the order into chains of equal length. The top's flops lie in channels round the
# macros, and a column walk such as the tile's would run the whole die height in every
# column. A Hilbert order keeps the flops of one stretch of the curve close together.
set order 16
set chains {}
set chain_domains {}
dict for {domain flops} $domains {
    set xs [lmap item $flops { lindex $item 1 }]
    set ys [lmap item $flops { lindex $item 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set span [expr {max([tcl::mathfunc::max {*}$xs] - $x0, [tcl::mathfunc::max {*}$ys] - $y0, 1)}]
    set scale [expr {((1 << $order) - 1) / double($span)}]
    set keyed [lmap item $flops {
        lassign $item inst x y
        list [hilbert_index $order [expr {int(($x - $x0) * $scale)}] [expr {int(($y - $y0) * $scale)}]] $inst
    }]
    set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]

    set share [dict get $shares $domain]
    set first 0
    for {set part 0} {$part < $share} {incr part} {
        set size [expr {[llength $sorted] / $share + ($part < [llength $sorted] % $share)}]
        lappend chains [lrange $sorted $first [expr {$first + $size - 1}]]
        lappend chain_domains $domain
        incr first $size
    }
}

# Manhattan distance between two points, in um
proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    um [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc port_location {bterm} {
    lassign [$bterm getFirstPinLocation] placed x y
    if {!$placed} {
        error "scan stitch: [$bterm getName] has no place"
    }
    list $x $y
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

set entry_buffer [[ord::get_db] findMaster $::env(TOP_SCAN_ENTRY_BUFFER)]
if {$entry_buffer eq "NULL"} {
    error "scan stitch: no cell $::env(TOP_SCAN_ENTRY_BUFFER)"
}
set links 0
set table [open $::env(TOP_SCAN_CHAINS) w]
puts $table "chain\tposition\tinstance\tx_um\ty_um"
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [expr {$first_chain + $index}]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan stitch: the top has no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    } elseif {[llength [$net getITerms]]} {
        error "scan stitch: scan_in\[$chain\] drives a chain already"
    }

    # Start the chain at whichever end lies nearer its ports.
    set flops [lindex $chains $index]
    set in_location [port_location $scan_in]
    set out_location [port_location $scan_out]
    set forward [expr {[distance $in_location [centre [lindex $flops 0]]] + [distance [centre [lindex $flops end]] $out_location]}]
    set backward [expr {[distance $in_location [centre [lindex $flops end]]] + [distance [centre [lindex $flops 0]] $out_location]}]
    if {$backward < $forward} {
        set flops [lreverse $flops]
    }

    # Delay the chain's entry by two buffers beside its first flop. Only the shift mode
    # times scan_in to that flop, and the repairs run in mission mode, where the path
    # has no hold check, so it missed hold at FF by 5 ps when it ran straight.
    lassign [[lindex $flops 0] getLocation] first_x first_y
    foreach stage {0 1} {
        set buffer [odb::dbInst_create $block $entry_buffer "scan_entry_${chain}_$stage"]
        $buffer setLocation $first_x $first_y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_entry_${chain}_${stage}_out"]
        [$buffer findITerm Y] connect $net
    }

    set position 0
    set length 0.0
    set previous $in_location
    foreach inst $flops {
        set shift_in [$inst findITerm SI]
        if {[$shift_in getNet] ne "NULL"} {
            error "scan stitch: [plain_name $inst] is on a chain already"
        }
        $shift_in connect $net
        set net [output_net $inst]
        set length [expr {$length + [distance $previous [centre $inst]]}]
        set previous [centre $inst]
        lassign [$inst getLocation] x y
        puts $table [join [list $chain $position [$inst getName] [format %.3f [um $x]] [format %.3f [um $y]]] \t]
        incr position
        incr links
    }
    set length [expr {$length + [distance $previous $out_location]}]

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
    puts [format "scan stitch: chain %d, %d flops on %s, %.0f um of wire, from scan_in\[%d\] to scan_out\[%d\], last %s" \
        $chain [llength $flops] [lindex $chain_domains $index] $length $chain $chain [plain_name [lindex $flops end]]]
}
close $table

puts "scan stitch: $links of $flop_count flops on $chain_count chains, each on one clock, with no lockup latch"
puts "scan stitch: chain order in $::env(TOP_SCAN_CHAINS)"

write_db $::env(STAGE_OUT)
