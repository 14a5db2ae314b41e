# Top power grid

source $::env(FLOW_DIR)/load.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# M1 and M2 rails follow the rows and M5 straps lift them to the mesh. M6 and M7
# straps spread the supply across the die and join the tiles' M5 straps from above.
# The M5 straps stand at half the M6 pitch because the core straps stop at every
# macro's halo, and at 10.8 um the rows beside an SRAM or a tile hung up to 10 um
# past the last strap, which doubled their drop.
# M8 and M9 carry only power: each group of M9 straps lies under a column of bumps of
# its own net, VDD and VSS columns in turn.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 5.4
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.5
# The deck allows M9 no wider than 2 um, so each bump column is a group of narrow
# straps that together span the pad.
set bump_pitch [expr {double($::env(TOP_BUMP_PITCH))}]
set bump_pad [expr {double($::env(TOP_BUMP_PAD))}]
set strap [expr {double($::env(TOP_BUMP_STRAP))}]
set straps $::env(TOP_BUMP_STRAPS)
set strap_step [expr {($bump_pad - $strap) / ($straps - 1)}]
for {set i 0} {$i < $straps} {incr i} {
  add_pdn_stripe -grid top -layer M9 -width $strap -spacing [expr {$bump_pitch / 2 - $strap}] \
      -pitch $bump_pitch -offset [expr {$bump_pitch / 4 - $bump_pad / 2 + $i * $strap_step}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# Space the M6 to M7 and M8 to M9 cuts wider than pdngen's default, which breaks
# the via spacing rules of the kit's deck there.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SRAMs: M5 straps across their M4 supply pins, joined to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $::env(SRAM_MASTER) -halo 1
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Tiles: their grid ends on M5 straps, which M6 straps of their own cross at half the
# core pitch, with a VDD strap on the tile's middle, where the sign-off drop analysis
# feeds each M5 strap; M7 straps of the core grid join them from above.
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $::env(TILE_MASTER) -halo 1
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(TOP_TILE_M6_PITCH) \
    -offset $::env(TOP_TILE_M6_OFFSET)
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(STAGE_OUT)
