# Picture of a tile layout

if {![gui::enabled]} {
    # read the DEF, then draw in the headless viewer, which runs this file again
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_def $::env(STAGE_IN)
    gui::show "source [file normalize [info script]]" false
} else {
    # cell outlines and pins, without wires or the cells' own shapes
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    # fixed slice registers, the other registers and clock gates, and the logic, each in a colour
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst isFixed] && [string match *DFF* $master]} {
            gui::highlight_inst [$inst getName] 0
        } elseif {[string match *DFF* $master] || [string match ICG* $master]} {
            gui::highlight_inst [$inst getName] 1
        } elseif {![string match TAPCELL* $master]} {
            gui::highlight_inst [$inst getName] 7
        }
    }

    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(STAGE_OUT)
}
