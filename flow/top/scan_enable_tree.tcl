# Top scan enable tree
#
# The mission constraints hold scan_en at 0, so no repair times its net, and the
# buffers that the repairs hang on it for load and slew form chains over 60 deep
# (3.4 ns at SS). Shift mode times it against the tester's budget, so the buffers
# on it are replaced here by a tree that groups its loads by place.

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
set leaf_fanout $::env(TOP_SCAN_ENABLE_FANOUT)
set upper_fanout $::env(TOP_SCAN_ENABLE_BRANCHES)
set tree_buffer [[ord::get_db] findMaster $::env(TOP_SCAN_ENABLE_BUFFER)]

# Walk the present buffers from the port, and keep every other load as a sink
set sinks {}
set old_buffers {}
set nets [list $enable_net]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] && [$inst getName] ni $old_buffers} {
            lappend old_buffers [$inst getName]
            set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
            lappend nets [$output getNet]
        } elseif {![string match BUF* $master]} {
            lappend sinks $load
        }
    }
}
puts "scan enable: [llength $old_buffers] buffers and [llength $sinks] loads"

# Take the old buffers out and hang every sink on the port's net for now
foreach load $sinks {
    $load disconnect
    $load connect $enable_net
}
foreach name $old_buffers {
    set inst [$block findInst $name]
    foreach term [$inst getITerms] {
        set net [$term getNet]
        $term disconnect
        if {$net ne "NULL" && $net ne $enable_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}

# A pin's place in dbu
proc pin_place {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} { lassign [[$term getInst] getLocation] x y }
    list $x $y
}

# Split items {term x y} into groups of at most size by halving along the wider side
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $wide $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $size] [split_groups [lrange $sorted $half end] $size]
}

# Build the tree level by level: one buffer at the middle of each group drives it
set items [lmap load $sinks {concat [list $load] [pin_place $load]}]
set level 0
set size $leaf_fanout
set count 0
while {[llength $items] > 1} {
    set next {}
    foreach group [split_groups $items $size] {
        set xs [lmap item $group {lindex $item 1}]
        set ys [lmap item $group {lindex $item 2}]
        set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
        set buffer [odb::dbInst_create $block $tree_buffer "scan_enable_${level}_$count"]
        set net [odb::dbNet_create $block "scan_enable_${level}_${count}_out"]
        incr count
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [lindex [lmap term [$buffer getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set input [lindex [lmap term [$buffer getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0]
        $output connect $net
        foreach item $group {
            set term [lindex $item 0]
            $term disconnect
            $term connect $net
        }
        $input connect $enable_net
        lappend next [list $input $x $y]
    }
    puts "scan enable level $level: [llength $next] buffers"
    set items $next
    set size $upper_fanout
    incr level
}

# Put the root at the port, so that the port meets its buffer at once
set root [$block findInst "scan_enable_[expr {$level - 1}]_[expr {$count - 1}]"]
lassign [$enable_port getFirstPinLocation] found port_x port_y
$root setLocation $port_x $port_y
puts "scan enable tree: $count buffers in $level levels"
