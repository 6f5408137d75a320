# =============================================================================
# picture.tcl : routed-wire picture from a stage's DEF
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Macros and the signal wires on M6 and M7, where the buses run along the
# strip. Cells are below a pixel at this width, and the supplies and lower
# layers would cover everything.
set options {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
foreach option {Nets/Power Nets/Ground Misc/Instances/Names} {
    lappend options -display_option [list $option false]
}
save_image -width $picture_width {*}$options $::env(PICTURE_PNG)
