# Timing view and abstract of the routed tile

set_thread_count $::env(THREADS)

# one corner only, so that the view keeps that corner's clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# Read the tile's constraints without the port drivers, which the timing model would
# otherwise count into every arc; the top's own drivers stand in for them.
set text [read [set source [open $::env(TILE_SDC)]]]
close $source
set views [file dirname $::env(STAGE_OUT)]
file mkdir $views
set sdc [open $views/ktc_tile.views.sdc w]
puts $sdc [join [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\M}] \n]
close $sdc
# Time the tile's own tree and routed wires, so that the view's arcs carry the tile's
# insertion delay. A view with ideal clocks put the hold checks at the tile's inputs
# a whole tile tree early, and the top met a hold that failed by 15 ps when timed flat.
set ::clock_tree_built 1
read_sdc $views/ktc_tile.views.sdc
source $::env(RC_TCL)
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name ktc_tile_$::env(VIEW_CORNER) $::env(STAGE_OUT)
puts "timing view at $::env(VIEW_CORNER) in $::env(STAGE_OUT)"

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "abstract in $::env(VIEW_LEF)"
}
