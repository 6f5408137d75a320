# =============================================================================
# picture.tcl : layout picture from a stage's DEF
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros with the M9 landings only; the rails and the dense
# straps of the lower layers would hide the placement.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
