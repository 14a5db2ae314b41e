# Netlist of a layout for eqcheck

# read the database, or a netlist on the kit's views
set source $::env(EQCHECK_SOURCE)
if {[string match *.odb $source]} {
    read_db $source
} else {
    foreach lef $::env(EQCHECK_LEFS) {
        read_lef $lef
    }
    read_verilog $source
    link_design $::env(EQCHECK_TOP)
}
set block [ord::get_db_block]

# Leave out cells with supply pins alone (taps, fill, decaps), which hold no logic.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set logic 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set logic 1
            }
        }
        if {!$logic} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(EQCHECK_NETLIST)

# count the scan flops
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match $::env(EQCHECK_SCAN_CELLS) [[$inst getMaster] getName]]} {
        incr scan_flops
    }
}
puts "netlist: [llength [$block getInsts]] instances, $scan_flops scan flops, [llength $physical] physical masters left out"

# Stitched chains drive the scan outputs, which the RTL leaves open, so a copy of
# the netlist goes without them and the reference drops them as well.
if {$scan_flops > 0} {
    foreach bterm [$block getBTerms] {
        if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] in $::env(EQCHECK_SCAN_OUTPUTS)} {
            odb::dbBTerm_destroy $bterm
        }
    }
    write_verilog -remove_cells $physical $::env(EQCHECK_SCANLESS_NETLIST)
}
