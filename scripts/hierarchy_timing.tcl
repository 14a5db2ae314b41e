# Timing of the top with its tiles, flat, at one corner

set_thread_count $::env(THREADS)

set began [clock seconds]
set corner $::env(HIERARCHY_CORNER)
set report [open $::env(HIERARCHY_REPORT) w]
set misses {}

# Print a line and keep it in the report
proc say {text} {
    puts $text
    puts $::report $text
}

# Stop with a failing verdict
proc give_up {reason} {
    say "cannot finish: $reason"
    say "HIERARCHY TIMING FAIL"
    close $::report
    exit 1
}

# Print a figure in ns against its limit in the session's unit, and note a miss
proc judge {label value bound limit} {
    set ns [expr {$value * $::to_ns}]
    set pass [expr {$bound eq "min" ? $value >= $limit : $value <= $limit}]
    set rule [expr {$bound eq "min" ? "at least" : "at most"}]
    say [format "flat %s %s: %.3f ns (%s %.3f) %s" $label $::corner $ns $rule \
        [expr {$limit * $::to_ns}] [expr {$pass ? "pass" : "FAIL"}]]
    if {!$pass} { lappend ::misses "$label $::corner" }
}

# Take the median of a list of numbers
proc median {values} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# check the inputs
set inputs [concat $::env(HIERARCHY_LIBS) $::env(HIERARCHY_NETLISTS) \
    $::env(HIERARCHY_TOP_SPEF) $::env(HIERARCHY_TILE_SPEF)]
foreach {mode sdc} $::env(HIERARCHY_SDC) { lappend inputs $sdc }
foreach input $inputs {
    if {![file readable $input]} { give_up "missing input $input" }
}
say "flat timing at $corner: [file tail $::env(HIERARCHY_TOP_SPEF)], [file tail $::env(HIERARCHY_TILE_SPEF)] on every tile"

# read the corner's cells and the SRAM
foreach lib $::env(HIERARCHY_LIBS) {
    read_liberty $lib
}
set to_ns [expr {[sta::time_ui_sta 1] * 1e9}]
foreach netlist $::env(HIERARCHY_NETLISTS) {
    read_verilog $netlist
}

foreach {mode sdc} $::env(HIERARCHY_SDC) {
    say "\nmode $mode, [file tail $sdc]"

    # Link again for each mode, which clears the constraints of the last one, and
    # read the parasitics anew: the top's first, since a tile's file adds to the
    # top's nets at the tile's ports but reading the top's would replace them.
    link_design -hier $::env(TOP_NAME)
    read_spef $::env(HIERARCHY_TOP_SPEF)
    set tiles [get_cells -filter "ref_name == $::env(TILE_MASTER)" *]
    if {[llength $tiles] == 0} { give_up "no instance of $::env(TILE_MASTER) in $::env(TOP_NAME)" }
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(HIERARCHY_TILE_SPEF)
    }

    # Require parasitics on every net that has a load. The only drivers left
    # without them should be outputs that drive nothing, such as unused carries.
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        give_up "unreadable parasitic annotation report"
    }
    set bare 0
    set loaded {}
    foreach line [split $annotation \n] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        incr bare
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
            lappend loaded $name
        }
    }
    say "flat parasitics $mode $corner: [llength $tiles] tiles, $bare drivers without a load or parasitics,\
        [llength $loaded] loaded nets without parasitics, $partial in part"
    if {[llength $loaded] > 0 || $partial > 0} {
        say "nets without parasitics: [lrange $loaded 0 9]"
        lappend misses "parasitics $mode $corner"
    }

    # Derate by 5% for on-chip variation ahead of the constraints, so that their
    # own derates, such as the SRAM's wider ones, still hold. The port delays follow
    # the mean clock arrival only once the tree counts as built.
    set_timing_derate -early 0.95
    set_timing_derate -late 1.05
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]

    # report the worst slack on each side and the worst paths
    foreach {side kind} {setup max hold min} {
        set slack [worst_slack -$kind]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            give_up "no $side slack in mode $mode"
        }
        judge "$side $mode" $slack min 0
        foreach path [lrange [find_timing_paths -path_delay $kind -group_path_count 5 -sort_by_slack] 0 4] {
            say [format "  %.3f ns from %s to %s" [expr {[get_property $path slack] * $to_ns}] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
        puts $report ""
        with_output_to_variable paths {
            report_checks -path_delay $kind -group_path_count 3 -format full_clock_expanded \
                -fields {fanout cap slew} -digits 1
        }
        puts $report $paths
    }

    # count the endpoints that no constraint reaches
    with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
    if {[string trim $unconstrained] eq ""} {
        set count 0
    } elseif {![regexp {There (?:are|is) (\d+) unconstrained endpoints?} $unconstrained -> count]} {
        give_up "unreadable unconstrained endpoint report"
    }
    say "flat unconstrained endpoints $mode $corner: $count"
    puts $report $unconstrained

    if {$mode ne "func"} continue

    # Measure the clock at every register of clk, late and derated, with the top's
    # registers and the tiles' apart. The SRAMs are left out, as they are clocked
    # ahead on purpose, and so is the register block, which runs on the divided clock.
    set falling [all_registers -fall_clock clk -edge_triggered -clock_pins]
    if {[llength $falling] > 0} {
        give_up "[llength $falling] registers take the falling edge of clk, which this check does not measure"
    }
    set prefixes [lmap tile $tiles { string cat [get_full_name $tile] / }]
    set arrivals {top {} tile {}}
    set srams {}
    set divided 0
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if {$clocks ne "clk"} {
            incr divided
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            give_up "no clock arrival at [get_full_name $pin]"
        }
        set name [get_full_name $pin]
        if {[get_property [get_property $pin instance] ref_name] eq $::env(SRAM_MASTER)} {
            dict set srams $name [list $arrival $pin]
            continue
        }
        set group top
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                set group tile
                break
            }
        }
        dict lappend arrivals $group [list $arrival $pin]
    }
    set registers [concat [dict get $arrivals top] [dict get $arrivals tile]]
    if {[llength [dict get $arrivals top]] == 0 || [llength [dict get $arrivals tile]] == 0} {
        give_up "no register of clk found in the top or in the tiles"
    }
    say "flat clk registers $corner: [llength [dict get $arrivals top]] top, [llength [dict get $arrivals tile]] tile,\
        [dict size $srams] SRAM, $divided on the divided clock left out"
    foreach group {top tile} {
        set sorted [lsort -real -index 0 [dict get $arrivals $group]]
        lassign [lindex $sorted 0] early early_pin
        lassign [lindex $sorted end] late late_pin
        say [format "flat clk %s registers %s: %.3f to %.3f ns, median %.3f ns" $group $corner \
            [expr {$early * $to_ns}] [expr {$late * $to_ns}] \
            [expr {[median [lmap entry $sorted { lindex $entry 0 }]] * $to_ns}]]
        puts $report "  earliest [get_full_name $early_pin], latest [get_full_name $late_pin]"
    }
    set sorted [lsort -real [lmap entry $registers { lindex $entry 0 }]]
    judge "clk insertion func" [lindex $sorted end] max $::env(HIERARCHY_MAX_INSERTION)
    judge "clk skew func" [expr {[lindex $sorted end] - [lindex $sorted 0]}] max $::env(HIERARCHY_MAX_SKEW)

    # Compare each SRAM's clock with the median clock of the registers that feed
    # its inputs, which it is meant to lead. This is reported, with no limit.
    if {[dict size $srams] == 0} { give_up "no SRAM clock pin found" }
    set leads {}
    foreach name [lsort [dict keys $srams]] {
        lassign [dict get $srams $name] arrival pin
        set sram [get_property $pin instance]
        set data_pins [lsearch -all -inline -not -exact [get_pins -of_objects $sram -filter "direction == input"] $pin]
        set drivers {}
        foreach origin [get_fanin -to $data_pins -startpoints_only -flat] {
            if {[get_property $origin is_register_clock]} {
                lappend drivers [get_property $origin arrival_max_rise]
            }
        }
        if {[llength $drivers] == 0} { give_up "no register drives [get_full_name $sram]" }
        set middle [median $drivers]
        lappend leads [expr {$middle - $arrival}]
        say [format "flat sram %s %s: clk at %.3f ns, its %d drivers at %.3f to %.3f ns (median %.3f), lead %.3f ns" \
            [get_full_name $sram] $corner [expr {$arrival * $to_ns}] [llength $drivers] \
            [expr {[tcl::mathfunc::min {*}$drivers] * $to_ns}] [expr {[tcl::mathfunc::max {*}$drivers] * $to_ns}] \
            [expr {$middle * $to_ns}] [expr {($middle - $arrival) * $to_ns}]]
    }
    set leads [lsort -real $leads]
    say [format "flat sram lead %s: %.3f to %.3f ns, median %.3f ns (reported, no limit)" $corner \
        [expr {[lindex $leads 0] * $to_ns}] [expr {[lindex $leads end] * $to_ns}] [expr {[median $leads] * $to_ns}]]
}

# give the verdict
say "\nrun time at $corner: [expr {[clock seconds] - $began}] s"
if {[llength $misses] > 0} {
    say "missed: [join $misses {, }]"
    say "HIERARCHY TIMING FAIL"
    close $report
    exit 1
}
say "HIERARCHY TIMING PASS"
close $report
