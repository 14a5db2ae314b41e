# Top ECO on the routed database: a faster flavour for drivers near the slew limit
#
# The flow repairs slew to the Liberty limit with no margin, on its own estimate of
# the wires, and sign-off's extraction can read a pin a little higher: one scan-enable
# branch, driven by a BUFx2 that setup repair put in, came out 0.19 ps over 320 ps in
# sign-off (run top-7) while the flow's extraction read it under. Here every pin whose
# slew at SS comes within TOP_ECO_SLEW_MARGIN percent of its limit has its net's driver
# swapped to the next faster threshold flavour of the same cell. The flavours share one
# layout, pins and outline, so the routed wires stay as they are and no cell moves.
#
# The flow's constraints hold scan_en and test_mode at 0 by case analysis, so its
# timing gives their nets no slew and no repair ever sees them; sign-off times both
# modes and reads every net. The survey here lifts that case analysis, so that the
# scan-enable and test-mode trees are judged as well.

set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

set spef $::env(TOP_REPORTS)/eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef -corner ss $spef
read_spef -corner ff $spef
puts "before the ECO: [slack_summary]"

# Pins over the limit less the margin: tighten the design's limit, list the violators
set margin [expr {1.0 - $::env(TOP_ECO_SLEW_MARGIN) / 100.0}]
set limit $::env(TOP_ECO_SLEW_LIMIT)
proc near_limit_pins {} {
    with_output_to_variable report { report_check_types -max_slew -violators -digits 2 }
    set pins {}
    foreach line [split $report \n] {
        if {[regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return $pins
}
set constant_ports [get_ports {scan_en test_mode}]
unset_case_analysis $constant_ports
with_output_to_variable worst_before { report_check_types -max_slew -digits 1 }
set_max_transition [expr {$limit * $margin}] [current_design]
set pins [near_limit_pins]
puts "pins within $::env(TOP_ECO_SLEW_MARGIN)% of the $limit ps slew limit at SS: [llength $pins]"

# The next faster flavour of a cell: R to L to SL
proc faster_master {name} {
    foreach {from to} {_75t_R _75t_L _75t_L _75t_SL} {
        if {[string match *$from $name]} {
            set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
            return [expr {$faster eq "NULL" ? "" : $faster}]
        }
    }
    return ""
}

set swapped {}
set stuck {}
foreach pin $pins {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst [$block findInst [get_full_name [get_cells -of_objects $driver]]]
        if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
        set old [[$inst getMaster] getName]
        set faster [faster_master $old]
        if {$faster eq ""} {
            lappend stuck "[$inst getName] ($old)"
            continue
        }
        $inst swapMaster $faster
        dict set swapped [$inst getName] "$old -> [$faster getName] for $pin"
    }
}
dict for {inst change} $swapped { puts "swapped $inst: $change" }
foreach item $stuck { puts "no faster flavour: $item" }

# The same wires, timed again with the new cells
set pins_after [near_limit_pins]
set_max_transition $limit [current_design]
with_output_to_variable worst_after { report_check_types -max_slew -digits 1 }
with_output_to_variable violators { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set_case_analysis 0 $constant_ports
set summary [slack_summary]
puts "after the ECO: $summary"

set report [open $::env(TOP_REPORTS)/eco.rpt w]
puts $report "top ECO on the routed database, extracted parasitics\n"
puts $report "pins within $::env(TOP_ECO_SLEW_MARGIN)% of the $limit ps slew limit at SS: [llength $pins] before, [llength $pins_after] after"
dict for {inst change} $swapped { puts $report "swapped $inst: $change" }
foreach item $stuck { puts $report "no faster flavour: $item" }
puts $report "\nworst slew at SS before the ECO, scan_en and test_mode free:$worst_before"
puts $report "worst slew at SS after the ECO, scan_en and test_mode free:$worst_after"
puts $report "after the ECO, with the flow's constraints: $summary"
puts $report $violators
close $report
file delete $spef

write_db $::env(STAGE_OUT)
