# Top floorplan

source $::env(FLOW_DIR)/load.tcl

# tiles and SRAMs by master, each placed by its row, column or half
set tiles [instances_of $::env(TILE_MASTER)]
set srams [instances_of $::env(SRAM_MASTER)]
set tile_master [[lindex $tiles 0] getMaster]
set sram_master [[lindex $srams 0] getMaster]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
puts [format "floorplan: %d tiles of %.3f x %.3f um, %d SRAMs of %.3f x %.3f um" \
    [llength $tiles] $tile_width $tile_height [llength $srams] $sram_width $sram_height]

# Sort the SRAMs into A pairs by row, B pairs by column and result pairs by buffer,
# with the half (or quarter pair) as the second index.
proc sram_groups {pattern} {
    set found {}
    foreach inst $::srams {
        if {[regexp $pattern [plain_name $inst] -> major minor]} {
            dict set found $major $minor $inst
        }
    }
    return $found
}
set a_srams [sram_groups {^g_row\[(\d)\]\.u_sram_a(\d)\.}]
set b_srams [sram_groups {^g_col\[(\d)\]\.u_sram_b(\d)\.}]
set r_srams [sram_groups {^g_buffer\[(\d)\]\.u_sram_result(\d)\.}]
foreach {name groups} [list A $a_srams B $b_srams result $r_srams] {
    set count [llength [concat {*}[lmap {key pair} $groups { dict values $pair }]]]
    if {$count != ($name eq "result" ? 4 : 8)} {
        error "floorplan: found $count $name SRAMs"
    }
}

set site_width 0.054
set row_height 0.27
proc snap_x {x} { expr {round($x / $::site_width) * $::site_width} }
proc snap_y {y} { expr {round($y / $::row_height) * $::row_height} }
proc ceil_to {value step} { expr {ceil($value / $step - 1e-6) * $step} }
proc floor_to {value step} { expr {floor($value / $step + 1e-6) * $step} }

# Macros go on the M4 and M5 track pitch (48 nm from the die origin), because the
# pins of the SRAMs and tiles lie on that pitch and the router finds no access to
# a pin off its track.
set track 0.048
proc snap_track {value} { expr {round($value / $::track) * $::track} }

# Outline
#
# Width: the B row spans the die, four SRAM pairs with their feeder channels, and
# must also hold the A stack, the array and the east strip side by side.
# Height: from the south, the port strip, the result SRAMs, the write-back gap,
# the array, the routing band and the B row.
set channel $::env(TOP_TILE_CHANNEL)
set feeder $::env(TOP_FEEDER_CHANNEL)
set band $::env(TOP_ROUTING_BAND)
set a_gap $::env(TOP_A_GAP)
set east_strip $::env(TOP_EAST_STRIP)
set south_strip $::env(TOP_SOUTH_STRIP)
set writeback_gap $::env(TOP_WRITEBACK_GAP)
set margin $::env(TOP_CORE_MARGIN)

# Round the pitch down to the site and row grid, so that no channel exceeds its width.
set tile_pitch_x [floor_to [expr {$tile_width + $channel}] $track]
set tile_pitch_y [floor_to [expr {$tile_height + $channel}] $track]
set array_width [expr {3 * $tile_pitch_x + $tile_width}]
set array_height [expr {3 * $tile_pitch_y + $tile_height}]
set pair_width [expr {2 * $sram_width + $feeder}]
set b_row_width [expr {4 * $pair_width + 3 * $::env(TOP_B_PAIR_GAP)}]
set core_width [ceil_to [expr {max($b_row_width, $pair_width + $a_gap + $array_width + $east_strip)}] $site_width]
set core_height [ceil_to [expr {$south_strip + $sram_height + $writeback_gap + $array_height + $band + $sram_height}] $row_height]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: array %.1f x %.1f um at a tile pitch of %.1f x %.1f um" $array_width $array_height $tile_pitch_x $tile_pitch_y]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, aspect %.2f" \
    $core_width $core_height $die_width $die_height [expr {$die_height / $die_width}]]

initialize_floorplan -site $::env(SITE) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

set x0 $margin
set y0 $margin
set x1 [expr {$margin + $core_width}]
set y1 [expr {$margin + $core_height}]

# Array
#
# Tile (r, c) with row 0 at the north, so that B enters the array from the B row.
# Every tile keeps R0: A must leave east at the heights where it entered west.
set array_x [snap_track [expr {$x0 + $pair_width + $a_gap}]]
set array_y [floor_to [expr {$y1 - $sram_height - $band - $array_height}] $track]
set array_top [expr {$array_y + $array_height}]
foreach inst $tiles {
    if {![regexp {^g_row\[(\d)\]\.g_col\[(\d)\]\.u_tile$} [plain_name $inst] -> row column]} {
        error "floorplan: no row and column in tile [$inst getName]"
    }
    set x [expr {$array_x + $column * $tile_pitch_x}]
    set y [expr {$array_y + (3 - $row) * $tile_pitch_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
}

# SRAM pair, its pins facing the feeder channel: half 0 mirrored on the west, half 1 on the east
proc place_pair {pair x y} {
    set west [dict get $pair 0]
    set east [dict get $pair 1]
    set east_x [snap_track [expr {$x + $::sram_width + $::feeder}]]
    place_macro -macro_name [$west getName] -location [list $x $y] -orientation MY -exact
    place_macro -macro_name [$east getName] -location [list $east_x $y] -orientation R0 -exact
}

# B row along the north edge, one pair above each array column's share of the width
set b_pitch [expr {($core_width - $pair_width) / 3}]
dict for {column pair} $b_srams {
    place_pair $pair [snap_track [expr {$x0 + $column * $b_pitch}]] [floor_to [expr {$y1 - $sram_height}] $track]
}

# A stack west of the array, from the array's top edge down, pair r beside array row r
# Leave a micron between stacked SRAMs, because a pin at the top of one stands
# within spacing of the obstruction of the one above when they abut.
set sram_step [ceil_to [expr {$sram_height + 1.0}] $track]
dict for {row pair} $a_srams {
    place_pair $pair [snap_track $x0] [floor_to [expr {$array_top - ($row + 1) * $sram_step}] $track]
}

# Result pairs under the array, each centred under two columns, above the port strip
set r_y [floor_to [expr {$array_y - $writeback_gap - $sram_height}] $track]
dict for {buffer pair} $r_srams {
    set centre [expr {$array_x + (2 * $buffer + 1) * $tile_pitch_x - $channel / 2}]
    place_pair $pair [snap_track [expr {$centre - $pair_width / 2}]] $r_y
}

# Region that holds a group of cells and lets others in too
proc fence {name x0 y0 x1 y1} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region $name
}

# Keep the sequencer, register block, divider and reset synchronizers in the east
# strip beside the array, near the register block's pins. Only their registers keep
# names, and their logic follows them.
set control [fence east_control [expr {$array_x + $array_width + $channel / 2}] $array_y $x1 $array_top]
set control_count 0
foreach inst [$block getInsts] {
    if {[regexp {^(u_sequencer|u_regs|u_clock_div|u_core_reset_sync|u_axil_reset_sync|u_port_reset_sync)\.} [plain_name $inst]]} {
        $control addInst $inst
        incr control_count
    }
}
puts "floorplan: $control_count registers of the sequencer, register block, divider and reset synchronizers in the east strip"

# The loader's last write stage drives all sixteen A and B SRAMs. Keep its data and
# address at the west end of the routing band, where the A stack meets the B row, so
# that they lie within about 400 um of every SRAM instead of at the far corner.
set write_stage [fence write_stage [expr {$x0 + $pair_width}] $array_top \
    [expr {$array_x + $tile_pitch_x}] [expr {$y1 - $sram_height}]]

# Stage registers are named stage_KIND[bit] with the stages' bits in turn, so the
# last stage holds the top share of each kind's bits; stage_valid has one a stage.
set stage_bits {}
foreach inst [$block getInsts] {
    if {[regexp {^u_loader\.stage_(\w+)\[\d+\]} [plain_name $inst] -> kind]} {
        dict incr stage_bits $kind
    }
}
set stages [dict get $stage_bits valid]
set stage_count 0
foreach inst [$block getInsts] {
    set name [plain_name $inst]
    if {[regexp {^u_loader\.stage_(data|word)\[(\d+)\]} $name -> kind bit]
        && $bit >= [dict get $stage_bits $kind] / $stages * ($stages - 1)} {
        $write_stage addInst $inst
        incr stage_count
    }
}
puts "floorplan: $stage_count registers of the loader's last write stage in the band"

# Rows stop short of every macro, and taps end each row piece. Row pieces under 5 um,
# as in the gaps between the B pairs, are dropped: cells there would only crowd the
# mouths of the feeder channels.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO) -row_min_width 5

write_db $::env(STAGE_OUT)
