# Top parasitics for timing across the hierarchy

set_thread_count $::env(THREADS)

# read the kit's cells and the macros' abstracts
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
    read_lef $lef
}

# read the routed top
read_def $::env(STAGE_IN)

# Extract the top's own wires with the kit's layer resistance, as the tile's views
# do, because the technology LEF gives none.
source $::env(RC_TCL)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUT)
puts "top parasitics in $::env(STAGE_OUT)"
