# Synthesis of one level

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set top [setting SYNTH_TOP]
set netlist [setting SYNTH_NETLIST]
set reports [setting SYNTH_REPORTS]
file mkdir $reports
set_thread_count [setting THREADS 8]

# slow-corner cells of every flavour, then the macros' views
foreach lib [concat [setting SYNTH_LIBS] [setting SYNTH_MACRO_LIBS]] {
    read_liberty $lib
}
read_lef [concat [setting TECH_LEF] [setting CELL_LEFS] [setting SYNTH_MACRO_LEFS]]

# bar what the layout can't take; the inferred clock gate stays free
set_dont_use [setting DONT_USE_CELLS]
set clock_gate [setting CLOCK_GATE_CELL]
unset_dont_use $clock_gate

# sources, with hardened blocks left as boxes
set options [list -top $top]
foreach box [setting SYNTH_BLACKBOXES] {
    lappend options -blackbox $box
}
read_rtl {*}$options [setting SYNTH_FILES]

# Keep every register of the text under its own name and value, so that the slice
# placement finds the registers and the sign-off's register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# gate the clocks of registers with enables
set_clock_gating -cells $clock_gate -min_bits [setting SYNTH_CLOCK_GATE_MIN_BITS 4]

read_sdc -read_dir [setting SIGNOFF_DIR /opt/signoff] [setting SYNTH_SDC]

# keep the inner stages for the equivalence check; the netlist stays as without them
set hints $netlist.hints
file delete -force $hints
synthesize -effort [setting SYNTH_EFFORT medium] -stages $hints

# results
report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage > $reports/cells.txt
report_checks -path_count 20 > $reports/checks.txt
write_register_record $netlist.registers.tsv
write_netlist $netlist

# hints of this run for the equivalence check, beside its stages
write_hints $hints
