# Tile clock tree

source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# The tree starts behind the root gate u_clock_gate, the one load of the clock port,
# and reaches every register through the inferred clock gates. Its wires are timed
# on M5 (set_wire_rc -clock in the set-up), and skew is bounded so that the builder
# spends none on data paths.
#
# Let the tree size the clock gates. Synthesis gives every gate the smallest size,
# which left buffers behind nearly all of them: 789 buffers and up to 232 ps of
# insertion at SS. Sized gates took 130 to 170 buffers and 175 to 185 ps.
unset_dont_use $::env(TILE_CLOCK_GATE_SIZES)
set_routing_layers -signal $::env(TILE_SIGNAL_LAYERS) -clock $::env(TILE_CLOCK_LAYERS)
clock_tree_synthesis -buf_list $::env(TILE_CLOCK_BUFFERS) -root_buf [lindex $::env(TILE_CLOCK_BUFFERS) 0] \
    -max_skew $::env(TILE_CLOCK_MAX_SKEW) -sink_clustering_size $::env(TILE_CLOCK_CLUSTER)
report_cts

# Place the tree's cells
detailed_placement
check_placement -verbose

# insertion and skew at each corner, with the port delays taken from the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
estimate_parasitics -placement
with_output_to_variable latency {
    report_clock_latency -corner ss -digits 1
    report_clock_latency -corner ff -digits 1
}
with_output_to_variable skew {
    report_clock_skew -corner ss -digits 1
    report_clock_skew -corner ff -digits 1
}
puts $latency
puts $skew
set report [open $::env(TILE_REPORTS)/cts.rpt w]
puts $report "clock tree of the tile at SS and FF, placement parasitics\n"
puts $report [cell_summary]
puts $report $latency
puts $report $skew
close $report

puts "after the tree: [cell_summary]"

write_db $::env(STAGE_OUT)
