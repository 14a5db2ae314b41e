# Top clock tree

# The tile's views are written from its routed layout with its propagated tree, so
# their clock arcs carry the tile's insertion and the builder feeds the tile pins that
# much ahead of the top's registers.
source $::env(FLOW_DIR)/load_corners.tcl
estimate_parasitics -placement

# Take the SRAM clock pins off the clock net. Left on it, the builder puts them on the
# macro tree with the tiles, and clocks them far from the registers that drive them.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} continue
    set pin [$inst findITerm clk]
    lappend srams [list $inst [[$pin getNet] getName]]
    $pin disconnect
}
puts "SRAM clock pins taken off the tree: [llength $srams]"

# Build one tree from clk to the tile pins and the registers
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS) -clock $::env(TOP_CLOCK_LAYERS)
clock_tree_synthesis -buf_list $::env(TOP_CLOCK_BUFFERS) -root_buf [lindex $::env(TOP_CLOCK_BUFFERS) 0] \
    -max_skew $::env(TOP_CLOCK_MAX_SKEW) -sink_clustering_size $::env(TOP_CLOCK_CLUSTER) -no_inverters
report_cts

# Hang each SRAM on a buffer of its own beside its clock pin, fed from a tree net
# chosen so that the SRAM is clocked TOP_SRAM_LEAD ps ahead of the median SS arrival
# at the registers that drive it. The branch's delay is guessed from its length
# (TOP_SRAM_BUFFER_DELAY plus 0.6 ps a micron), then corrected by what the timer
# finds, and the best feeder of four rounds is kept.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set feeders {}
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        lappend feeders [list $inst [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
}
set buffer_master [[ord::get_db] findMaster $::env(TOP_SRAM_CLOCK_BUFFER)]
set branches {}
set index 0
foreach entry $srams {
    lassign $entry sram old_net
    set arrivals {}
    foreach start [get_fanin -to [get_pins -of_objects [get_cells [$sram getName]] -filter "direction == input"] -startpoints_only -flat] {
        if {[get_property $start is_register_clock]} {
            set arrival [get_property $start arrival_max_rise]
            if {abs($arrival) < 1e6} { lappend arrivals $arrival }
        }
    }
    if {[llength $arrivals] == 0} {
        error "no register drives [$sram getName]"
    }
    set driver_arrival [lindex [lsort -real $arrivals] [expr {[llength $arrivals] / 2}]]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$index]
    set branch [odb::dbNet_create $block sram_clk_$index]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    $pin connect $branch
    $buffer setLocation [expr {max($pin_x - 3000, 0)}] $pin_y
    $buffer setPlacementStatus PLACED
    dict set branches $index [dict create sram $sram buffer $buffer pin_x $pin_x pin_y $pin_y \
        target [expr {$driver_arrival - $::env(TOP_SRAM_LEAD)}] drivers $driver_arrival offset 0.0 \
        best_error 1e18 best_feeder ""]
    incr index
}

foreach round {1 2 3 4} {
    dict for {index branch} $branches {
        dict with branch {}
        set best ""
        set best_cost 1e18
        foreach candidate $feeders {
            lassign $candidate inst arrival
            lassign [$inst getLocation] x y
            set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
            set delay [expr {$::env(TOP_SRAM_BUFFER_DELAY) + 0.6 * $distance + $offset}]
            set cost [expr {abs($arrival + $delay - $target) + 0.3 * $distance}]
            if {$cost < $best_cost} {
                set best [list $inst $arrival $distance $delay]
                set best_cost $cost
            }
        }
        lassign $best feeder arrival distance delay
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} { $input disconnect }
        $input connect [[$feeder findITerm Y] getNet]
        dict set branches $index feeder $feeder
        dict set branches $index feeder_arrival $arrival
        dict set branches $index guess $delay
    }
    estimate_parasitics -placement
    set worst 0
    dict for {index branch} $branches {
        dict with branch {}
        set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
        set found [expr {$arrival - $feeder_arrival}]
        dict set branches $index offset [expr {$offset + $found - $guess}]
        if {abs($arrival - $target) < $best_error} {
            dict set branches $index best_error [expr {abs($arrival - $target)}]
            dict set branches $index best_feeder $feeder
        }
        set worst [expr {max($worst, abs($arrival - $target))}]
        puts [format "round %d: SRAM %s at %.1f ps, %.1f ahead of its drivers, fed from %s" $round \
            [$sram getName] $arrival [expr {$drivers - $arrival}] [[[$feeder findITerm Y] getNet] getName]]
    }
    if {$worst < 15} break
}

# keep each SRAM's best feeder
dict for {index branch} $branches {
    dict with branch {}
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [[$best_feeder findITerm Y] getNet]
}
estimate_parasitics -placement
dict for {index branch} $branches {
    dict with branch {}
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max_rise]
    puts [format "SRAM %s at %.1f ps, %.1f ahead of its drivers" [$sram getName] $arrival [expr {$drivers - $arrival}]]
}

# Place the tree's cells
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [clock_summary]
puts "after the tree: [cell_summary]"
write_db $::env(STAGE_OUT)
