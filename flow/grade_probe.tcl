# =============================================================================
# grade_probe.tcl : setup of a routed layout at a shorter period
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set probe_db     $::env(PROBE_DB)
set probe_spef   $::env(PROBE_SPEF)
set probe_report $::env(PROBE_REPORT)
set extra_ps     $::env(PROBE_EXTRA_PS)

read_db $probe_db
set ::clock_tree_built 1
read_constraints func
read_spef $probe_spef

# Every func path starts and ends on a rising core_clk edge, so taking the
# period's difference from the setup uncertainty times each path, port
# paths too, as the shorter period does.
set base_uncertainty 30
set_clock_uncertainty -setup [expr {$base_uncertainty + $extra_ps}] [get_clocks core_clk]

# =============================================================================
# Failing endpoints by unit
# =============================================================================

# Lanes are counted by lane and unit, other registers by unit, and ports by
# interface.
proc endpoint_unit {name} {
    set name [string map {\\ {}} $name]
    if {[string first / $name] < 0} {
        return "port [lindex [split $name _] 0]_*"
    }
    set parts [split [lindex [split $name /] 0] .]
    if {[string match gen_lane* [lindex $parts 0]] && [llength $parts] > 2} {
        return [join [lrange $parts 0 2] .]
    }
    return [lindex $parts 0]
}

set units [dict create]
set failing {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 \
                      -endpoint_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set endpoint [get_full_name [$path_end pin]]
    set start [get_full_name [get_property $path_end startpoint]]
    set unit [endpoint_unit $endpoint]
    if {![dict exists $units $unit]} {
        dict set units $unit {0 0.0 0.0}
    }
    lassign [dict get $units $unit] count worst total
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
    lappend failing [list $slack $endpoint $start]
}

# Cells that the ECO may change: the registers that launch or capture a
# failing path, the other cells on it, and the drivers of those cells'
# side inputs, two levels back. Their nets bound the buffering.
proc side_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isBlock]} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

set registers [dict create]
set path_cells [dict create]
set side_cells [dict create]
set path_nets [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [[$iterm getNet] getSigType] eq "CLOCK"} continue
        if {[is_register $master]} {
            dict set registers [$inst getName] 1
            continue
        }
        dict set path_cells [$inst getName] 1
        foreach other [$inst getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
                dict set path_nets [[$other getNet] getName] 1
            }
        }
        foreach driver [side_drivers $inst] {
            dict set side_cells [$driver getName] 1
            foreach second [side_drivers $driver] {
                dict set side_cells [$second getName] 1
            }
        }
    }
}
foreach name [concat [dict keys $registers] [dict keys $path_cells]] {
    dict unset side_cells $name
}

set channel [open $probe_report w]
puts $channel [format "probe: setup uncertainty of core_clk raised by %s ps" $extra_ps]
puts $channel [format "WNS %.1f ps  TNS %.1f ps  failing endpoints %d" \
                   [worst_slack -max] [total_negative_slack -max] [llength $failing]]
puts $channel [format "registers on failing paths %d, other path cells %d, side-input drivers %d, nets of path cells %d" \
                   [dict size $registers] [dict size $path_cells] [dict size $side_cells] [dict size $path_nets]]
puts $channel ""
puts $channel [format "%-44s %9s %10s %10s" unit endpoints "WNS (ps)" "TNS (ps)"]
foreach unit [lsort [dict keys $units]] {
    lassign [dict get $units $unit] count worst total
    puts $channel [format "%-44s %9d %10.1f %10.1f" $unit $count $worst $total]
}
puts $channel ""
puts $channel [format "%9s  %-60s %s" "slack" endpoint startpoint]
foreach entry $failing {
    lassign $entry slack endpoint start
    puts $channel [format "%9.1f  %-60s %s" $slack $endpoint $start]
}
close $channel

report_checks -path_delay max -group_path_count 10 -format full_clock -digits 1 \
    > [file rootname $probe_report]_paths.txt
puts [exec head -n 40 $probe_report]
