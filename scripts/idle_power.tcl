# Idle and busy power of the standard cells

set start [clock seconds]
set failures {}

# Note a reason to fail, and print it
proc fault {text} {
    puts "error: $text"
    lappend ::failures $text
}

foreach name {POWER_LIBS TILE_NETLIST TOP_NETLIST TOP_SDC TILE_SPEF TOP_SPEF IDLE_ACTIVITY BUSY_ACTIVITY ACTIVITY_SCOPE IDLE_POWER_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "error: $name is not set"
        puts "IDLE POWER FAIL"
        exit 1
    }
}
foreach file [concat $::env(POWER_LIBS) $::env(TILE_NETLIST) $::env(TOP_NETLIST) $::env(TOP_SDC) \
                  $::env(TILE_SPEF) $::env(TOP_SPEF) $::env(IDLE_ACTIVITY) $::env(BUSY_ACTIVITY)] {
    if {![file readable $file]} {
        puts "error: can't read $file"
        puts "IDLE POWER FAIL"
        exit 1
    }
}

# read the corner's cells, the SRAM's view and both netlists
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier ktc_top
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
puts "design read in [expr {[clock seconds] - $start}] s"

# Read the top's parasitics first, since a tile's file adds to the top's nets at the
# tile's ports and reading the top's afterwards would replace them.
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == ktc_tile" *]
if {[llength $tiles] == 0} {
    fault "the top holds no ktc_tile"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

# Require parasitics on every loaded net, so that a file of another layout shows.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fault "unreadable parasitic annotation report"
    set partial 0
}
set loaded {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
puts "parasitics of the top and of [llength $tiles] tiles: [llength $loaded] loaded nets without them, $partial in part"
if {[llength $loaded] > 0 || $partial > 0} {
    fault "nets without parasitics, such as [lrange $loaded 0 4]"
}

# Read a window's activity and return the power of the standard cells in mW, and of the macros
proc window_power {name file} {
    puts "reading the $name window's activity from $file"
    read_saif -scope $::env(ACTIVITY_SCOPE) $file

    # Judge the share of annotated pins, since a pin without activity takes a default.
    set summary [file rootname $file].annotation.rpt
    report_activity_annotation > $summary
    set channel [open $summary]
    set text [read $channel]
    close $channel
    if {![regexp {saif\s+(\d+)} $text -> annotated] || ![regexp {unannotated\s+(\d+)} $text -> missing]} {
        fault "$name: no annotation summary in $summary"
        return {}
    }
    set share [expr {100.0 * $annotated / ($annotated + $missing)}]
    puts [format "%s: %d pins annotated, %d not (%.1f%%)" $name $annotated $missing $share]
    if {$share < 95.0} {
        fault [format "%s: only %.1f%% of the pins have activity" $name $share]
    }

    report_power > [file rootname $file].power.rpt
    set figures [sta::design_power [sta::cmd_scene]]
    if {[llength $figures] != 24} {
        fault "$name: the power figures can't be read"
        return {}
    }
    # groups in order: total, sequential, combinational, clock, macro, pad
    set total [lindex $figures 3]
    set macro [lindex $figures 19]
    set pad [lindex $figures 23]
    set cells [expr {($total - $macro - $pad) * 1e3}]
    puts [format "%s: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), macros %.3f mW" \
              $name $cells [expr {[lindex $figures 7] * 1e3}] [expr {[lindex $figures 11] * 1e3}] \
              [expr {[lindex $figures 15] * 1e3}] [expr {$macro * 1e3}]]

    # split the cells' power between the tiles and the top's own cells
    set in_tiles 0.0
    with_output_to_variable rows { report_power -instances $::tiles -digits 6 }
    foreach row [split $rows \n] {
        if {[regexp {^\s*\S+\s+\S+\s+\S+\s+([-+.e0-9]+)\s+\S} $row -> power] && [string is double -strict $power]} {
            set in_tiles [expr {$in_tiles + $power}]
        }
    }
    puts [format "%s: %.3f mW in the %d tiles, %.3f mW in the top's own cells" \
              $name [expr {$in_tiles * 1e3}] [llength $::tiles] [expr {$cells - $in_tiles * 1e3}]]
    return [list $cells [expr {$macro * 1e3}]]
}

# Both files cover every pin of the netlists, so the busy window's replaces each value
# that the idle window's gave.
set idle [window_power idle $::env(IDLE_ACTIVITY)]
set busy [window_power busy $::env(BUSY_ACTIVITY)]

# judge the idle power against the busy power
if {[llength $idle] == 2 && [llength $busy] == 2 && [lindex $busy 0] > 0} {
    set ratio [expr {100.0 * [lindex $idle 0] / [lindex $busy 0]}]
    puts [format "idle power: %.3f mW, busy: %.3f mW, ratio %.1f%% (limit %s%%)" \
              [lindex $idle 0] [lindex $busy 0] $ratio $::env(IDLE_POWER_LIMIT)]
    if {$ratio > $::env(IDLE_POWER_LIMIT)} {
        fault [format "idle power is %.1f%% of busy power" $ratio]
    }
} else {
    fault "a power figure is missing"
}
puts "power run took [expr {[clock seconds] - $start}] s"
if {[llength $failures]} {
    puts "IDLE POWER FAIL"
    exit 1
}
puts "IDLE POWER PASS"
exit 0
