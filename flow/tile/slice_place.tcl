# Tile slice placement

source $::env(FLOW_DIR)/load.tcl

# The core is a 4 x 4 grid of bit slices, as in the pin plan. A lane's registers form
# a block of stacks, one flop a row and bits rising northwards: operands, product, held
# product, aligned products. Blocks keep to the outer corner of their slice, which
# leaves the multipliers the slice and the tree the cross round the middle, where its
# stage registers stand; the accumulators stand below them, towards the result pins.
# Each stack is as wide as its widest scan flop. The flops are already swapped for
# their scan twins here, and a plain flop counts at its twin's width.

set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]
set db_units [$block getDbUnitsPerMicron]
set site_width [expr {round(0.054 * $db_units)}]
set row_height [expr {round(0.27 * $db_units)}]
set slice_width [expr {($core_x1 - $core_x0) / 4}]
set slice_height [expr {($core_y1 - $core_y0) / 4}]
set center_x [expr {($core_x0 + $core_x1) / 2}]
set center_y [expr {($core_y0 + $core_y1) / 2}]

# rows by their lower edge, with the cells that stand in them already
set rows {}
foreach row [$block getRows] {
    dict set rows [[$row getBBox] yMin] [$row getOrient]
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Flops with their scan twins' widths
set db [ord::get_db]
proc twin_width {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        return [[$::db findMaster SDFHx${drive}_ASAP7_75t_$flavour] getWidth]
    }
    return [[$inst getMaster] getWidth]
}

# Registers of a word, by their name without the bit index, in bit order
set words {}
foreach inst [$block getInsts] {
    if {[regexp {^(.+)\[(\d+)\]\$_[A-Z0-9_]+$} [string map {\\ {}} [$inst getName]] -> prefix index]} {
        dict lappend words $prefix [list $index $inst]
    }
}
proc word {prefix} {
    if {![dict exists $::words $prefix]} { error "slice placement: no register matches $prefix\[*\]" }
    lappend ::patterns_used "[regsub {g_lane\[\d+\]} $prefix {g_lane[*]}]\[*\]"
    return [lmap item [lsort -integer -index 0 [dict get $::words $prefix]] { lindex $item 1 }]
}

# A data word with its byte parity behind each byte
proc with_parity {prefix} {
    set data [word ${prefix}_q]
    set parity [word ${prefix}_par_q]
    set order {}
    for {set byte 0} {$byte < [llength $parity]} {incr byte} {
        lappend order {*}[lrange $data [expr {8 * $byte}] [expr {8 * $byte + 7}]] [lindex $parity $byte]
    }
    return $order
}

# Put a stack of flops in rows upwards from y, left edge at x. Cells already fixed
# in any of its rows (taps) push the whole stack on, east or with westwards set
# west, so that it stays straight.
set fixed_count 0
set slice_registers {}
proc place_stack {flops x y {westwards 0}} {
    set width [stack_width $flops]
    set top [expr {$y + [llength $flops] * $::row_height}]
    set moved 1
    while {$moved} {
        set moved 0
        for {set row_y $y} {$row_y < $top} {incr row_y $::row_height} {
            if {![dict exists $::rows $row_y]} {
                error "slice placement: a stack of [llength $flops] flops from [[lindex $flops 0] getName] falls off the core"
            }
            if {![dict exists $::taken $row_y]} continue
            foreach span [dict get $::taken $row_y] {
                if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
                    if {$westwards} {
                        set x [expr {$::core_x0 + int(floor(([lindex $span 0] - $width - $::core_x0) / double($::site_width))) * $::site_width}]
                    } else {
                        set x [expr {$::core_x0 + int(ceil(([lindex $span 1] - $::core_x0) / double($::site_width))) * $::site_width}]
                    }
                    set moved 1
                }
            }
        }
    }
    if {$x < $::core_x0 || $x + $width > $::core_x1} {
        error "slice placement: a stack from [[lindex $flops 0] getName] falls off the core at x [expr {$x / double($::db_units)}] um"
    }
    set row_y $y
    foreach inst $flops {
        $inst setOrient [dict get $::rows $row_y]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        dict lappend ::taken $row_y [list $x [expr {$x + $width}]]
        lappend ::slice_registers [list $inst $width]
        incr ::fixed_count
        set row_y [expr {$row_y + $::row_height}]
    }
    return $x
}

# Widest twin in a stack, rounded up to whole sites
proc stack_width {flops} {
    set width 0
    foreach inst $flops {
        set width [expr {max($width, [twin_width $inst])}]
    }
    expr {int(ceil($width / double($::site_width))) * $::site_width}
}

# Lay stacks side by side from x, each after its gap in sites; mirrored stacks run
# westwards from x. Returns the x beyond the last stack.
proc place_stacks {stacks x y mirrored} {
    foreach {gap flops} $stacks {
        set width [stack_width $flops]
        set step [expr {$gap * $::site_width}]
        if {$mirrored} {
            set x [place_stack $flops [expr {$x - $step - $width}] $y 1]
        } else {
            set x [expr {[place_stack $flops [expr {$x + $step}] $y] + $width}]
        }
    }
    return $x
}

proc snap_row {y} {
    expr {$::core_y0 + int(round(($y - $::core_y0) / double($::row_height))) * $::row_height}
}

proc snap_site {x} {
    expr {$::core_x0 + int(round(($x - $::core_x0) / double($::site_width))) * $::site_width}
}

# Lane blocks. Gaps (in sites) leave room for the stage logic between the stacks:
# the multiplier before the product, the shifters before the aligned products.
set patterns_used {}
set lane_gaps {0 60 8 40 8}
set block_rows 36
set block_margin [expr {round(0.54 * $db_units)}]
for {set lane 0} {$lane < 16} {incr lane} {
    set row [expr {$lane / 4}]
    set column [expr {$lane % 4}]
    set prefix "g_lane\[$lane\].u_lane."
    set stacks [list \
        [lindex $lane_gaps 0] [concat [with_parity ${prefix}a] [with_parity ${prefix}b]] \
        [lindex $lane_gaps 1] [concat [word ${prefix}product_q] [word ${prefix}exp0_q] [word ${prefix}exp1_q] [word ${prefix}sign_q] [word ${prefix}live_q]] \
        [lindex $lane_gaps 2] [concat [word ${prefix}product_d_q] [word ${prefix}exp0_d_q] [word ${prefix}exp1_d_q] [word ${prefix}sign_d_q] [word ${prefix}live_d_q]] \
        [lindex $lane_gaps 3] [word ${prefix}u_align0.aligned_q] \
        [lindex $lane_gaps 4] [word ${prefix}u_align1.aligned_q]]

    # the western half runs eastwards from its slice's west edge, the eastern half mirrored
    set mirrored [expr {$column >= 2}]
    set x [expr {$mirrored ? $core_x0 + ($column + 1) * $slice_width - $block_margin : $core_x0 + $column * $slice_width + $block_margin}]
    set x [snap_site $x]
    set low [expr {$core_y0 + $row * $slice_height}]
    set y [expr {$row < 2 ? $low + $block_margin : $low + $slice_height - $block_margin - $block_rows * $row_height}]
    place_stacks $stacks $x [snap_row $y] $mirrored
}
puts "slice placement: 16 lane blocks of $block_rows rows, $fixed_count registers"

# Tree stage registers at the middle: the four rows of the first stage side by side,
# and the step sum beneath them.
set partial [word u_tree.partial_q]
set partial_stacks {}
for {set k 0} {$k < 4} {incr k} {
    lappend partial_stacks [expr {$k ? 4 : 0}] [lrange $partial [expr {32 * $k}] [expr {32 * $k + 31}]]
}
set tree_width [expr {4 * [stack_width $partial] + 12 * $site_width}]
set tree_x [snap_site [expr {$center_x - $tree_width / 2}]]
set tree_y [snap_row [expr {$center_y - 16 * $row_height}]]
place_stacks $partial_stacks $tree_x $tree_y 0
set sum [word u_tree.sum_q]
set sum_y [snap_row [expr {$tree_y - 36 * $row_height}]]
place_stack $sum [snap_site [expr {$center_x - [stack_width $sum] / 2}]] $sum_y

# Accumulators below, towards the south edge: the add stage, the normalized
# accumulator, and the exponents of both
set accumulator_stacks [list \
    0 [word u_accum.add_sum_q] \
    12 [word u_accum.acc_m_q] \
    12 [concat [word u_accum.add_exp_q] [word u_accum.acc_exp_q]]]
set accumulator_width [expr {3 * [stack_width [word u_accum.add_sum_q]] + 24 * $site_width}]
set accumulator_y [snap_row [expr {$sum_y - 44 * $row_height}]]
place_stacks $accumulator_stacks [snap_site [expr {$center_x - $accumulator_width / 2}]] $accumulator_y 0

puts "slice placement: $fixed_count registers fixed, by the patterns:"
foreach pattern [lsort -unique $patterns_used] {
    puts "  $pattern"
}

# Record each register's site and stack width for the checks after routing
set sites [open $::env(TILE_SLICE_SITES) w]
puts $sites "instance\tmaster\tx_um\ty_um\torient\tstack_width_um"
foreach item $slice_registers {
    lassign $item inst width
    lassign [$inst getLocation] x y
    puts $sites [join [list [$inst getName] [[$inst getMaster] getName] \
        [format %.3f [expr {$x / double($db_units)}]] [format %.3f [expr {$y / double($db_units)}]] \
        [$inst getOrient] [format %.3f [expr {$width / double($db_units)}]]] \t]
}
close $sites
puts "slice placement: [llength $slice_registers] sites in $::env(TILE_SLICE_SITES)"

write_db $::env(STAGE_OUT)
