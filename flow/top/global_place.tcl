# Top global placement

source $::env(FLOW_DIR)/load.tcl

# The top's logic spreads round the fixed macros, timing and routing driven.
global_placement -timing_driven -routability_driven -density $::env(TOP_PLACE_DENSITY) -pad_left 1 -pad_right 1

write_db $::env(STAGE_OUT)
