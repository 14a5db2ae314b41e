# Tile detailed placement

source $::env(FLOW_DIR)/load.tcl

detailed_placement
optimize_mirroring

# Legalizing round the fixed stacks moved the adder cells between the aligned products
# and the tree registers far enough to lose 50 ps there. Repair setup once more on the
# legal placement, then legalize the few cells that it changed.
estimate_parasitics -placement
puts "legalized: [slack_summary]"
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
