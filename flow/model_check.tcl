# =============================================================================
# model_check.tcl : port slack of the block, flat or by its model
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source flow/settings.tcl

set view    $::env(CHECK_VIEW)
set corner  $::env(CHECK_CORNER)
set netlist $::env(CHECK_NETLIST)
set sdc     $::env(CHECK_SDC)
set report  $::env(CHECK_REPORT)
file mkdir [file dirname $report]
file delete -force $report

proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "MODEL CHECK ERROR: missing input $path"
        exit 1
    }
}
foreach path [list $netlist $sdc] {
    need $path
}

# Port groups of the comparison, by interface.
set port_groups {
    ingress {ing_*}
    reseed  {rsd_*}
    egress  {egr_*}
    apb     {apb_p*}
    resets  {core_rst_n apb_rst_n}
    scan    {scan_in* scan_out*}
}

# Ports of the block, from the netlist's header.
proc netlist_ports {path} {
    set ports {}
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
            lappend ports [list $direction [string trim $range] $name]
        } elseif {[regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line] && [llength $ports]} {
            break
        }
    }
    close $channel
    return $ports
}

# =============================================================================
# Design
# =============================================================================

if {$view eq "flat"} {
    set spef $::env(CHECK_SPEF)
    need $spef
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach lib [concat [cell_liberty $corner] $macro_liberty] {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $top
    read_sdc $sdc
    read_spef $spef
} else {
    set liberty $::env(CHECK_LIBERTY)
    set abstract $::env(CHECK_LEF)
    set flat_report $::env(CHECK_FLAT)
    foreach path [list $liberty $abstract $flat_report] {
        need $path
    }

    # Wrapper top with the block as one cell of its Liberty model.
    set ports [netlist_ports $netlist]
    if {![llength $ports]} {
        puts "MODEL CHECK ERROR: no ports in $netlist"
        exit 1
    }
    set wrapper [file join [file dirname $report] ${top}_wrapper_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module ${top}_wrapper ([join [lmap port $ports {lindex $port 2}] {, }]);"
    foreach port $ports {
        lassign $port direction range name
        puts $channel "  $direction $range $name;"
    }
    puts $channel "  $top u_block ([join [lmap port $ports {format ".%s(%s)" [lindex $port 2] [lindex $port 2]}] {, }]);"
    puts $channel "endmodule"
    close $channel

    read_lef $tech_lef
    read_lef $abstract
    read_liberty $liberty
    if {[get_lib_cells -quiet */$top] eq ""} {
        puts "MODEL CHECK ERROR: $liberty holds no cell $top"
        exit 1
    }
    read_verilog $wrapper
    link_design ${top}_wrapper

    # The block's constraints count port delays from a register clock pin
    # inside it, which the model does not have. The flat run measured that
    # pin's early and late arrival, so each delay is moved onto the clock
    # port by the same amount: inputs launch and outputs are captured at the
    # arrival that the flat run used.
    set channel [open $flat_report]
    set references {}
    while {[gets $channel line] >= 0} {
        if {[lindex $line 0] eq "reference"} {
            lassign $line -> clock pin early late
            dict set references $clock [list $early $late]
        }
    }
    close $channel
    if {![dict size $references]} {
        puts "MODEL CHECK ERROR: no reference arrivals in $flat_report"
        exit 1
    }

    foreach command {set_input_delay set_output_delay} {
        rename $command ::model_check_$command
        proc $command {args} [string map [list COMMAND $command] {
            set clock ""
            set words {}
            set moved 0
            set side ""
            for {set i 0} {$i < [llength $args]} {incr i} {
                set word [lindex $args $i]
                switch -- $word {
                    -clock          { set clock [lindex $args [incr i]]; lappend words -clock $clock }
                    -reference_pin  { incr i; set moved 1 }
                    -max - -min     { set side $word; lappend words $word }
                    default         { lappend words $word }
                }
            }
            if {$moved} {
                if {![dict exists $::references $clock] || $side eq ""} {
                    error "COMMAND: no reference arrival for '$clock' $side"
                }
                lassign [dict get $::references $clock] early late
                set launch_or_capture [expr {"COMMAND" eq "set_input_delay"
                                             ? ($side eq "-max" ? $late : $early)
                                             : ($side eq "-max" ? $early : $late)}]
                set sign [expr {"COMMAND" eq "set_input_delay" ? 1 : -1}]
                set value_index [lsearch -regexp $words {^-?[0-9.]+$}]
                set value [lindex $words $value_index]
                set words [lreplace $words $value_index $value_index [expr {$value + $sign * $launch_or_capture}]]
            }
            ::model_check_COMMAND {*}$words
        }]
    }

    # The model's setup and hold arcs carry the derates of the run that
    # wrote it, and its delay arcs none, so the design-wide derates apply
    # as in the flat run. The SRAMs that the other derates name are inside
    # the model, and an empty object list would make those design-wide.
    rename set_timing_derate ::model_check_set_timing_derate
    proc set_timing_derate {args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        if {[llength $values] > 1 && ![llength [lindex $values 1]]} {
            puts "model check: derate left out, its objects are inside the model: $args"
            return
        }
        ::model_check_set_timing_derate {*}$args
    }

    # The reference pins do not exist here; the arrival stands in for them.
    set text [read [set channel [open $sdc]]]
    close $channel
    regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $text {-reference_pin outside} text
    set moved_sdc [file join [file dirname $report] ${top}_wrapper_$corner.sdc]
    set channel [open $moved_sdc w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $moved_sdc
}

# =============================================================================
# Port slack by group
# =============================================================================

set channel [open $report.part w]
puts $channel "view $view"
puts $channel "corner $corner"

# Early and late arrival of each reference pin of the constraints, which
# the model run takes over.
if {$view eq "flat"} {
    set text [read [set sdc_channel [open $sdc]]]
    close $sdc_channel
    foreach {-> clock pin} [regexp -all -inline {\-clock (\S+) \-reference_pin \[get_pins \{([^\}]*)\}\]} $text] {
        if {[info exists measured($clock)]} continue
        set measured($clock) 1
        with_output_to_variable arrivals { report_arrival -digits 4 [get_pins $pin] }
        if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrivals -> early late]} {
            puts "MODEL CHECK ERROR: no arrival of $clock at $pin"
            exit 1
        }
        puts $channel [list reference $clock $pin $early $late]
    }
}

proc worst_path {ports side} {
    set worst {}
    foreach direction {-from -to} {
        foreach end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1 -sort_by_slack] {
            set slack [get_property $end slack]
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $end startpoint]] \
                               [get_full_name [get_property $end endpoint]]]
            }
        }
    }
    return $worst
}

proc report_groups {channel kind} {
    foreach {group patterns} $::port_groups {
        set ports [get_ports $patterns]
        if {![llength $ports]} {
            puts "MODEL CHECK ERROR: no ports $patterns"
            exit 1
        }
        foreach {check side} {setup max hold min} {
            set worst [worst_path $ports $side]
            if {![llength $worst]} {
                set worst none
            }
            puts $channel [list $kind $group $check {*}$worst]
        }
    }
}

# The flat run credits an output path with the clock tree that its
# register shares with the reference pin (CRPR). The model has no such
# common path, so it is compared with the flat slack without that credit,
# and the credited slack is listed beside it.
if {$view eq "flat"} {
    report_groups $channel credited
}
set ::sta_crpr_enabled 0
report_groups $channel group

# Every port of the groups, so that an arc off the worst paths counts too.
foreach {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
        puts $channel [list port $group [get_full_name $port] \
                           [get_property $port slack_max] [get_property $port slack_min]]
    }
}
puts $channel "end"
close $channel
file rename -force $report.part $report
puts "model check $view $corner: [file normalize $report]"
