# Top detailed placement

source $::env(FLOW_DIR)/load.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
