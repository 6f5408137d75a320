# =============================================================================
# grade_timing.tcl : timing of one mode on a final layout
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set mode   $::env(TIMING_MODE)
set report $::env(TIMING_REPORT)

read_db $::env(TIMING_DB)
set ::clock_tree_built 1
foreach corner $timing_corner_names {
    read_spef -corner $corner $::env(TIMING_SPEF)_$corner.spef
}
read_constraints $mode

# Shift mode holds scan_en by case analysis, as sign-off does.
set channel [open $report w]
foreach corner $timing_corner_names {
    set option [corner_option $corner]
    puts $channel [format "%-5s %-6s setup WNS %7.1f ps TNS %8.1f ps  hold WNS %6.1f ps TNS %7.1f ps" \
                       $mode $corner [worst_slack -max {*}$option] [total_negative_slack -max {*}$option] \
                       [worst_slack -min {*}$option] [total_negative_slack -min {*}$option]]
}

# Worst egress output setup at SS
if {$mode ne "shift"} {
    set egress [get_ports {egr_tdata[*] egr_tuser[*] egr_tvalid}]
    foreach path_end [find_timing_paths -path_delay max -to $egress -scenes slow -group_path_count 1] {
        puts $channel [format "%-5s slow   egress output setup %7.1f ps at %s" $mode \
                           [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    }
}

with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts $channel [format "%-5s electrical violations %d" $mode [regexp -all -line {\(VIOLATED\)} $text]]
close $channel
report_checks -path_delay max -sort_by_slack -group_path_count 10 -format full_clock -digits 1 \
    > [file rootname $report]_setup.rpt
puts [exec cat $report]
