# =============================================================================
# global_route.tcl : global route and repair on routed estimates
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir cts.odb]
set ::clock_tree_built 1
read_constraints func

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set congestion_report [file join $report_dir global_route_congestion.rpt]

# =============================================================================
# Route
# =============================================================================

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $congestion_report
global_route -congestion_report_file $congestion_report -verbose
estimate_parasitics -global_routing
report_stage_summary global_route_first

# =============================================================================
# Repair on the routes
# =============================================================================

global_route -start_incremental
repair_design_with_test_controls 0
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# The incremental route adds its markers to those of the first route and
# writes them all, so the first route's markers go before it ends.
set category [[ord::get_db_block] findMarkerCategory "Global route"]
if {$category ne "NULL"} {
    odb::dbMarkerCategory_destroy $category
}
file delete -force $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report

write_guides [file join $flow_dir global_route.guide]
save_stage global_route
estimate_parasitics -global_routing
report_stage_summary global_route

# Detailed routing starts only from a route without overflow.
set overflow 0
if {[file exists $congestion_report]} {
    set channel [open $congestion_report]
    set overflow [regexp -all {violation type} [read $channel]]
    close $channel
}
puts "Global route: $overflow gcell edges over capacity"
if {$overflow > 0} {
    exit 1
}
