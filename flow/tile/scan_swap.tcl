# Tile scan flop swap

source $::env(FLOW_DIR)/load.tcl

# Each flop becomes the scan flop of the same drive and flavour, with the same
# nets on D, CLK and QN and the scan enable on SE. The swap is made in the
# database, since the kit's scan flops have two pins more than the plain ones.
# SI stays open until the chains are stitched after global placement.
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the tile has no scan_en net"
}
set swapped {}
set flops [lsearch -all -inline -glob [lmap inst [$block getInsts] { list [[$inst getMaster] getName] $inst }] DFF*]
foreach item $flops {
    lassign $item name inst
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavour]} {
        error "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    # move the old flop aside under a new name, then take over its name and nets
    set inst_name [$inst getName]
    $inst rename "${inst_name}__plain"
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    $scan_flop setOrient [$inst getOrient]
    $scan_flop setLocation {*}[$inst getLocation]
    $scan_flop setPlacementStatus [$inst getPlacementStatus]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    dict incr swapped "$name -> [$twin getName]"
}

puts "scan swap: [llength $flops] flops"
dict for {pair count} $swapped {
    puts [format "  %-48s %5d" $pair $count]
}

# Put scan_en on the test enable of every clock gate. The root gate has it from the
# RTL; the inferred gates come with the enable tied low.
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr rewired
    }
}
puts "scan swap: scan_en on the test enable of $gates clock gates, $rewired of them rewired from a tie"

puts "after the swap: [cell_summary]"

write_db $::env(STAGE_OUT)
