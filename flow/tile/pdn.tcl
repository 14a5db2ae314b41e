# Tile power grid

source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 follow the rows, and M5 straps carry them. The straps end the
# grid: they are the tile's supply pins, which the top joins from M6.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $::env(TILE_STRAP_WIDTH) -spacing $::env(TILE_STRAP_SPACING) \
    -pitch $::env(TILE_STRAP_PITCH) -offset $::env(TILE_STRAP_OFFSET)
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
