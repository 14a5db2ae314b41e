# Tile global placement

source $::env(FLOW_DIR)/load.tcl

# The slice registers stand fixed; the rest spreads round them, timing and routing driven.
global_placement -timing_driven -routability_driven -density $::env(TILE_PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(STAGE_OUT)
