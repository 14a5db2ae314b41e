# Tile session set-up

set_thread_count $::env(THREADS)

# timing at the slow and the fast corner
define_corners ss ff
foreach lib $::env(SS_LIBS) {
    read_liberty -corner ss $lib
}
foreach lib $::env(FF_LIBS) {
    read_liberty -corner ff $lib
}

# the previous step's database, or the netlist with the kit's views
if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(TILE_TOP)
}

read_sdc $::env(TILE_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# Give the clock tree the wires of M5, which the tree's trunks will use; the platform's
# clock value (51 ohm/um) is far above M5's 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set reports $::env(TILE_REPORTS)
file mkdir $reports

# Count cells (taps and fillers aside), flops, clock gates and each threshold flavour's share
proc cell_summary {} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set total 0
    set flops 0
    set gates 0
    set area 0.0
    set flavours {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match TAPCELL* $name] || [string match FILLER* $name] || ![regexp {_ASAP7_75t_([A-Z]+)$} $name -> flavour]} continue
        incr total
        dict incr flavours $flavour
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        if {[string match *DFF* $name] || [string match SDF* $name]} { incr flops }
        if {[string match ICG* $name]} { incr gates }
    }
    set text [format "cells %d, flops %d, clock gates %d, area %.1f um2;" $total $flops $gates $area]
    foreach {flavour tag} {LVT L RVT R SLVT SL} {
        set count [expr {[dict exists $flavours $tag] ? [dict get $flavours $tag] : 0}]
        append text [format " %s %d (%.1f%%)" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
    }
    return $text
}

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
