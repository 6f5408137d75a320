# =============================================================================
# setup.tcl : libraries, paths and threads for every layout step
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]

set flow_dir  $::env(FLOW_DIR)
set synth_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

if {[info exists ::env(LIB_CORNER)]} {
    set lib_corner $::env(LIB_CORNER)
} else {
    set lib_corner $synth_corner
}

# Standard cells first, since the first file sets the units.
set liberty_files [concat [cell_liberty $lib_corner] $macro_liberty]
if {[info exists ::env(MACRO_LIBERTY)]} {
    set liberty_files [concat [cell_liberty $lib_corner] $::env(MACRO_LIBERTY)]
}
foreach lib $liberty_files {
    read_liberty $lib
}
set_dont_use $layout_dont_use

# -----------------------------------------------------------------------------
# Procedures for every step
# -----------------------------------------------------------------------------

# Instance name without the escapes of a flattened Verilog name.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_constraints {mode} {
    read_sdc [file join $::flow_root constraints $mode.sdc]
    source $::rc_script
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

proc save_stage {name} {
    write_db      [file join $::flow_dir $name.odb]
    write_def     [file join $::flow_dir $name.def]
    write_verilog [file join $::flow_dir $name.v]
}
