# ------------------------------------------------------------------------------
# picture.tcl -- layout picture of a stage's DEF
# ------------------------------------------------------------------------------

read_lef $::env(PICTURE_TECH_LEF)
foreach lef [glob $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    if {![string match *SRAM* $lef]} {
        read_lef $lef
    }
}
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x256.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
read_def $::env(PICTURE_DEF)

# Cells and macros with the M7 supply straps
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Pin Markers" visible false
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 0.4 [file normalize $::env(PICTURE_OUT)]
exit
