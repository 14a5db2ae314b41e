# Picture of the routed top

if {![gui::enabled]} {
    # read the DEF, then draw in the headless viewer, which runs this file again
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(TOP_MACRO_LEFS)] {
        read_lef $lef
    }
    read_def $::env(STAGE_IN)
    gui::show "source [file normalize [info script]]" false
} else {
    # signal and clock wires on M2 to M7 over the macros, without fillers or supplies
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Layers/M1" visible false
    gui::set_display_controls "Layers/M8" visible false
    gui::set_display_controls "Layers/M9" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true

    gui::fit
    save_image -resolution $::env(PICTURE_RESOLUTION) $::env(STAGE_OUT)
}
