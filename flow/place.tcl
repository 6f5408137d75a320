# =============================================================================
# place.tcl : placement with scan chains, repair and legal sites
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The floorplan's database, or that of the stage after it that a layout
# with spare cells runs (PLACE_START).
set place_start floorplan
if {[info exists ::env(PLACE_START)] && $::env(PLACE_START) ne ""} {
    set place_start $::env(PLACE_START)
}
read_db [file join $flow_dir $place_start.odb]
read_constraints func

# -----------------------------------------------------------------------------
# First placement and scan chains
# -----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density -random_seed $place_seed
source [file join $flow_root flow scan_stitch.tcl]

# -----------------------------------------------------------------------------
# Placement with the chains
# -----------------------------------------------------------------------------

global_placement -timing_driven -incremental -density $place_density -random_seed $place_seed

# Port buffers, then the design rules. The test controls are held by case
# analysis in this mode, so buffer_ports passes them over and a plain
# repair_design would leave every scan enable on the port.
estimate_parasitics -placement
buffer_ports
foreach port {scan_en scan_mode} {
    insert_buffer -net $port -buffer_cell $test_port_buffer -buffer_name ${port}_port -net_name ${port}_buffered
}
repair_design_with_case_ports
detailed_placement
check_placement

# -----------------------------------------------------------------------------
# Reports
# -----------------------------------------------------------------------------

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
estimate_parasitics -placement

set cells 0
set taps 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master getType] eq "CORE_WELLTAP"} {
        incr taps
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set summary [file join $report_dir place_summary.rpt]
set channel [open $summary w]
puts $channel [format "placed cells     %d (and %d taps)" $cells $taps]
puts $channel [format "cell area        %.1f um2" $cell_area]
puts $channel [format "setup WNS        %.1f ps" [worst_slack -max]]
puts $channel [format "setup TNS        %.1f ps" [total_negative_slack -max]]
puts $channel [format "hold WNS         %.1f ps" [worst_slack -min]]
puts $channel [format "hold TNS         %.1f ps" [total_negative_slack -min]]
close $channel
report_checks -path_delay max -group_path_count 1 -format end >> $summary
report_checks -path_delay min -group_path_count 1 -format end >> $summary

report_design_area
report_checks -path_delay max -group_path_count 20 -format full_clock -digits 1 \
    > [file join $report_dir place_setup.rpt]
report_checks -path_delay min -group_path_count 5 -digits 1 \
    > [file join $report_dir place_hold.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > [file join $report_dir place_electrical.rpt]

save_stage place
