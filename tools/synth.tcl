# =============================================================================
# synth.tcl : gatesyn script for the SS-corner netlist
# =============================================================================

source flow/settings.tcl

set out_dir $::env(SYNTH_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# Standard cells first, since the first file sets the units; macros last.
foreach lib [concat [cell_liberty $synth_corner] $macro_liberty] {
    read_liberty $lib
}
set_dont_use $dont_use

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

set params {}
foreach assignment $::env(SYNTH_PARAMS) {
    lappend params -parameter $assignment
}
read_rtl -top $top {*}$params {*}$::env(SYNTH_RTL)

# Registers pair by name with the RTL, and none goes for being constant or
# equal to another, so sign-off's RTL check can follow every one.
set_register_policy keep
set_keep_registers

# Stored values keep their polarity, so equivalence can name them.
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synthesize -stages $out_dir/stages

report_results                 > $out_dir/results.rpt
report_cell_usage -flat        > $out_dir/cell_usage.rpt
report_estimate -path_count 4  > $out_dir/estimate.rpt
report_checks -path_count 20   > $out_dir/paths.rpt
report_self_check              > $out_dir/self_check.rpt
write_register_record -flat $out_dir/registers.tsv

write_netlist -flat $out_dir/synth.v
