# Tile abstract and timing view of one corner

set_thread_count $::env(THREADS)

# one corner only, so that the view keeps that corner's own clock-to-output
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(STAGE_IN)

# The constraints lack the port drivers, which the view would otherwise count into
# every arc; the top's own drivers stand in for them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
source $::env(RC_TCL)
set spef [file rootname $::env(STAGE_OUT)].spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

write_timing_model -library_name $::env(TILE_TOP)_$::env(VIEW_CORNER) $::env(STAGE_OUT)
puts "timing view at the $::env(VIEW_CORNER) corner in $::env(STAGE_OUT)"

if {[info exists ::env(VIEW_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
    puts "abstract in $::env(VIEW_LEF)"
}
