# Picture of the top layout

# Read the DEF, then draw in the headless viewer, which runs this file again.
if {![gui::enabled]} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(STAGE_IN)
    gui::show "source [file normalize [info script]]" false
} else {

    # cells, macros and pins, without signal wires or the grid above M5
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M5" visible true
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Instances/Physical/*" visible false

    # registers, clock gates and the other logic each in a colour of their own
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match *DFF* $name] || [string match SDF* $name]} {
            gui::highlight_inst [$inst getName] 0
        } elseif {[string match ICG* $name]} {
            gui::highlight_inst [$inst getName] 1
        } elseif {![$master isBlock] && ![string match TAPCELL* $name]} {
            gui::highlight_inst [$inst getName] 3
        }
    }

    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(STAGE_OUT)
}
