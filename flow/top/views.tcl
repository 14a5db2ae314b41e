# Top abstract and timing view of one corner

set_thread_count $::env(THREADS)

# one corner only, so that the view keeps that corner's own clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The constraints lack the port drivers, which the view would otherwise count into
# every arc; the chip's own drivers stand in for them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)
read_spef $::env(VIEW_SPEF)

# Write the timing model and put the note in its empty library comment. The SRAMs
# inside have a typical view only, so every arc through them is an estimate.
write_timing_model -library_name $::env(TOP_NAME)_$::env(VIEW_CORNER) $::env(STAGE_OUT)
set handle [open $::env(STAGE_OUT)]
set text [read $handle]
close $handle
if {[regsub {\n  comment : "";\n} $text "\n  comment : \"$::env(VIEW_NOTE)\";\n" text] != 1} {
    error "views: no empty library comment in $::env(STAGE_OUT)"
}
set handle [open $::env(STAGE_OUT) w]
puts -nonewline $handle $text
close $handle
puts "timing view at the $::env(VIEW_CORNER) corner in $::env(STAGE_OUT)"

if {[info exists ::env(VIEW_LEF)]} {
    # Write the abstract, then take its obstructions off every layer above
    # VIEW_OBSTRUCTION_TOP. The writer blocks each layer in use over the whole die, and
    # on M9 that block would cover the bump straps, which are the supply pins.
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    if {![regexp {^M(\d+)$} $::env(VIEW_OBSTRUCTION_TOP) -> highest]} {
        error "views: VIEW_OBSTRUCTION_TOP names no metal: $::env(VIEW_OBSTRUCTION_TOP)"
    }
    set handle [open $::env(VIEW_LEF)]
    set lines [split [read $handle] \n]
    close $handle
    set kept {}
    set section ""
    set skip 0
    set opened {}
    foreach line $lines {
        if {[regexp {^  OBS\s*$} $line]} {
            set section obs
        } elseif {$section eq "obs" && [regexp {^  END\s*$} $line]} {
            set section ""
            set skip 0
        } elseif {$section eq "obs" && [regexp {^\s+LAYER\s+(\S+)\s*;} $line -> layer]} {
            set skip [expr {([regexp {^M(\d+)$} $layer -> level] && $level > $highest)
                || ([regexp {^V(\d+)$} $layer -> level] && $level >= $highest)}]
            if {$skip} { lappend opened $layer }
        }
        if {!$skip} { lappend kept $line }
    }
    set handle [open $::env(VIEW_LEF) w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    puts "abstract in $::env(VIEW_LEF), obstructions taken off [expr {[llength $opened] ? [join $opened {, }] : {no layer}}]"
}
