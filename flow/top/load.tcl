# Top session set-up

set_thread_count $::env(THREADS)

# slow corner, with the SRAM's typical view and the placed tile's slow view
foreach lib [concat $::env(SS_LIBS) $::env(TOP_MACRO_LIBS)] {
    read_liberty $lib
}

# the previous step's database, or the netlist with the kit's and the macros' views
if {[string match *.odb $::env(STAGE_IN)]} {
    read_db $::env(STAGE_IN)
} else {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
        read_lef $lef
    }
    read_verilog $::env(STAGE_IN)
    link_design $::env(TOP_NAME)
}

read_sdc $::env(TOP_SDC)
source $::env(RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
# clock wires on M5, where the tree's trunks will run
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set db_units [$block getDbUnitsPerMicron]
set reports $::env(TOP_REPORTS)
file mkdir $reports

# microns of a database distance, and back
proc um {value} { expr {$value / double($::db_units)} }
proc dbu {value} { expr {round($value * $::db_units)} }

# instances of a master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# instance name without the escapes of its brackets
proc plain_name {inst} { string map {\\ {}} [$inst getName] }
