# Top session set-up at SS and FF

set_thread_count $::env(THREADS)

# Time the slow corner with the tile's slow view and the fast corner with its fast
# view. The SRAM has a typical view only, which serves both.
define_corners ss ff
foreach lib [concat $::env(SS_LIBS) $::env(TOP_MACRO_LIBS)] {
    read_liberty -corner ss $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(TOP_FAST_MACRO_LIBS)] {
    read_liberty -corner ff $lib
}

read_db $::env(STAGE_IN)
read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# clock wires on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(TOP_REPORTS)
file mkdir $reports

# Worst setup slack at SS and hold slack at SS and FF, with the setup TNS
proc slack_summary {} {
    set text ""
    foreach {corner kind label} {ss max "setup SS" ss min "hold SS" ff min "hold FF"} {
        # the worst of every path group, the port and scan bounds among them
        with_output_to_variable report { report_checks -scenes $corner -path_delay $kind -format slack_only -digits 1 }
        set slacks {}
        foreach line [split $report \n] {
            if {[regexp {\s(-?\d+\.\d+)\s*$} $line -> value]} { lappend slacks $value }
        }
        set slack [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
        append text "$label $slack ps, "
    }
    with_output_to_variable tns { report_tns -digits 1 }
    regexp {(-?[\d.]+)\s*$} $tns -> tns
    append text "setup TNS $tns ps"
}

# Count the standard cells, and the buffers that each repair added by name
proc cell_summary {} {
    set total 0
    set clock 0
    set hold 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match TAPCELL* $master] || [string match FILLER* $master] || ![string match *_ASAP7_75t_* $master]} continue
        incr total
        if {[string match clkbuf* [$inst getName]] || [string match *clk*buf* [$inst getName]]} { incr clock }
        if {[string match hold* [$inst getName]]} { incr hold }
    }
    format "cells %d, clock-named %d, hold-named %d" $total $clock $hold
}

# Clock arrival at SS (late) on the tile pins, the top's registers on clk and on
# axil_clk and the SRAMs, and
# the tile registers' arrival with the tile's own insertion added
proc clock_summary {} {
    set groups {tile {} register {} sram {}}
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        set cell [get_property [get_property $pin instance] ref_name]
        if {"axil_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
            dict lappend groups axil_clk $arrival
        } elseif {$cell eq $::env(TILE_MASTER)} {
            dict lappend groups tile $arrival
        } elseif {$cell eq $::env(SRAM_MASTER)} {
            dict lappend groups sram $arrival
        } else {
            dict lappend groups register $arrival
        }
    }
    set text "clock arrival at SS, min/mean/max ps:"
    dict for {group values} $groups {
        if {[llength $values] == 0} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        append text [format " %s %d: %.1f/%.1f/%.1f;" $group [llength $values] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    lassign $::env(TOP_TILE_INSERTION_SS) early late
    set tile [dict get $groups tile]
    set register [dict get $groups register]
    set low [expr {min([tcl::mathfunc::min {*}$tile] + $early, [tcl::mathfunc::min {*}$register])}]
    set high [expr {max([tcl::mathfunc::max {*}$tile] + $late, [tcl::mathfunc::max {*}$register])}]
    append text [format " registers of tiles and top within %.1f ps" [expr {$high - $low}]]
}
