# Top scan flop swap

source $::env(FLOW_DIR)/load.tcl

set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan swap: the top has no scan_en net"
}

# Keep the flops of the reset synchronizers plain. They use the kit's only flop with
# an asynchronous clear, which has no scan twin, and test_mode bypasses them in shift.
set keep_patterns $::env(TOP_SCAN_KEEP)
set kept {}
foreach pattern $keep_patterns {
    dict set kept $pattern {}
}

# Each flop becomes the scan flop of the same drive, edge and flavour, with the same
# nets on D, CLK and QN and the scan enable on SE. SI stays open until the chains are
# stitched after global placement. Any other register cell stops the step.
set swapped {}
set flop_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL)} $name]} continue
    set inst_name [$inst getName]
    set keep ""
    foreach pattern $keep_patterns {
        if {[string match $pattern [plain_name $inst]]} {
            set keep $pattern
            break
        }
    }
    if {$keep ne ""} {
        dict lappend kept $keep "[plain_name $inst] ($name)"
        continue
    }
    if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavour]} {
        error "scan swap: [plain_name $inst] is a $name, which has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        error "scan swap: no SDF${edge}x${drive}_ASAP7_75t_$flavour for [plain_name $inst]"
    }

    # move the old flop aside under a new name, then take over its name and nets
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
    incr flop_count
}

puts "scan swap: $flop_count flops"
dict for {pair count} $swapped {
    puts [format "  %-48s %5d" $pair $count]
}

# A keep pattern that matches nothing is a stale setting.
dict for {pattern flops} $kept {
    if {![llength $flops]} {
        error "scan swap: no register matches the keep pattern $pattern"
    }
    puts "scan swap: kept plain for $pattern: [join $flops {, }]"
}

# Put scan_en on the test enable of every clock gate. Synthesis ties the test
# enables of the gates that it infers low.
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

write_db $::env(STAGE_OUT)
