# Tile floorplan

source $::env(FLOW_DIR)/load.tcl

# Size a square core from the synthesized cell area at the planned utilization.
# The flops grow by the scan swap that follows the floorplan, so their share is
# counted at the scan flop's size.
set db_units [$block getDbUnitsPerMicron]
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($db_units * $db_units)}]
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($db_units * $db_units)}]
    if {[string match DFFHQN* [$master getName]]} {
        incr flop_count
        set area [expr {max($area, $scan_area)}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set utilization [expr {$::env(TILE_UTILIZATION) / 100.0}]
set site_width 0.054
set row_height 0.27
set side [expr {sqrt($cell_area / $utilization)}]
set core_width [expr {ceil($side / $site_width / 4) * 4 * $site_width}]
set core_height [expr {ceil($side / $row_height / 4) * 4 * $row_height}]
set margin $::env(TILE_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: %d cells (%d flops), %.1f um2 with scan flops, core %.3f x %.3f um, die %.3f x %.3f um" \
    [llength [$block getInsts]] $flop_count $cell_area $core_width $core_height $die_width $die_height]

puts "synthesized netlist: [cell_summary]"

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# taps at the kit's distance, which also end every row
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

source $::env(FLOW_DIR)/pins.tcl

write_db $::env(STAGE_OUT)
