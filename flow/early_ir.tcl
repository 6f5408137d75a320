# =============================================================================
# early_ir.tcl : static IR drop of the placed design
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
set ::env(LIB_CORNER) $ir_corner
source [file join [file dirname [info script]] setup.tcl]

set ir_dir $::env(IR_DIR)
read_db [file join $flow_dir place.odb]
read_constraints func
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Peak power
# -----------------------------------------------------------------------------

# The peak workload's dump gives the activity once the testbench writes it;
# until then every net toggles at the planned rate.
if {[info exists ::env(IR_VCD)] && $::env(IR_VCD) ne ""} {
    read_vcd -scope $::env(IR_VCD_SCOPE) $::env(IR_VCD)
} else {
    set_power_activity -input  -activity $ir_activity
    set_power_activity -global -activity $ir_activity
}
report_power > [file join $ir_dir power.rpt]

# The macros' own tables are stripped from the Liberty read here, so each
# SRAM counts once, at its figure for an access every cycle.
set macro_mw 0.0
foreach inst [block_instances] {
    set master [[$inst getMaster] getName]
    set milliwatts [dict get $macro_power_mw $master]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
    set macro_mw [expr {$macro_mw + $milliwatts}]
}
set channel [open [file join $ir_dir macro_power.txt] w]
puts $channel [format %.1f $macro_mw]
close $channel

# -----------------------------------------------------------------------------
# Grid and drop by rail
# -----------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $ir_dir $net.grid_errors.rpt]
    analyze_power_grid -net $net \
        -vsrc         [file join $ir_dir $net.sources] \
        -voltage_file [file join $ir_dir $net.voltage.csv] \
        -error_file   [file join $ir_dir $net.errors.rpt]
}
