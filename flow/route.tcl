# =============================================================================
# route.tcl : detailed route on the global routes
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir global_route.odb]
read_guides [file join $flow_dir global_route.guide]
set ::clock_tree_built 1
read_constraints func

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set_thread_count $route_threads

# ASAP7 has no antenna rules; a kit with rules gets its check here.
if {[check_antennas -report_file [file join $report_dir antenna_global.rpt]] > 0} {
    error "antenna violations on the global routes; repair before detailed routing"
}

proc route_markers {report} {
    if {![file exists $report]} {
        return 0
    }
    set channel [open $report]
    set markers [regexp -all {bbox = } [read $channel]]
    close $channel
    return $markers
}

# A call that stops with markers left is followed by up to two more, which
# go on from its wires; a route that still ends with markers fails.
set drc_report [file join $report_dir route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1
for {set call 1} {$call < $route_calls && [route_markers $drc_report] > 0} {incr call} {
    puts "Route: [route_markers $drc_report] markers after call $call"
    detailed_route -output_drc $drc_report -verbose 1
}

save_stage route
set markers [route_markers $drc_report]
puts "Route: $markers markers left"

load_parasitics route
report_stage_summary route
if {$markers > 0} {
    exit 1
}
