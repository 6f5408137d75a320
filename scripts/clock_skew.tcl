# =============================================================================
# clock_skew.tcl : insertion delay and skew at the registers
# =============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source flow/settings.tcl

set design $::env(SKEW_DESIGN)
set corner $::env(SKEW_CORNER)
set figure $::env(SKEW_FIGURE)
set spef   [expr {[info exists ::env(SKEW_SPEF)] ? $::env(SKEW_SPEF) : ""}]
file mkdir [file dirname $figure]

proc finish {verdict text} {
    set line "fast_decoder_clock_skew  $verdict  $text in $::design at $::corner"
    puts $line
    set channel [open $::figure w]
    puts $channel $line
    close $channel
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

if {![file exists $design]} {
    finish FAIL "no database"
}
if {$spef ne "" && ![file exists $spef]} {
    finish FAIL "no parasitics at $spef"
}

# -----------------------------------------------------------------------------
# Design and constraints
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach lib [concat [cell_liberty $corner] $macro_liberty] {
    read_liberty $lib
}
if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_def $design
}

set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $rc_script
set_propagated_clock [all_clocks]
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Clock pins of the flops
# -----------------------------------------------------------------------------

# Midway between early and late arrival, as derates pull the two apart.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    return [expr {($early + $late) / 2.0}]
}

proc flop_clock_pins {clock} {
    set found {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[string match fake* [get_property $cell ref_name]]} continue
        lappend found $pin
    }
    return $found
}

# A register clock net that reaches more than this many flops directly
# means that no tree was built for it.
set leaf_limit 100

set lines {}
set verdict PASS
foreach clock {core_clk apb_clk} {
    set pins [flop_clock_pins $clock]
    if {[llength $pins] == 0} {
        finish FAIL "no flops on $clock"
    }

    set sinks [dict create]
    foreach pin $pins {
        dict incr sinks [get_full_name [get_nets -of_objects $pin]]
    }
    set widest [tcl::mathfunc::max {*}[dict values $sinks]]
    if {$widest > $leaf_limit} {
        finish FAIL "not applicable: ideal clocks, $clock reaches $widest flops on one net"
    }

    set arrivals [dict create]
    foreach pin $pins {
        dict set arrivals [get_full_name [get_cells -of_objects $pin]] [arrival $pin]
    }
    set values [dict values $arrivals]
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    set clock_line [format "%s: %d flops, insertion %.0f to %.0f ps (mean %.0f), skew %.0f ps" \
                        $clock [llength $values] $low $high $mean [expr {$high - $low}]]

    # Port registers by interface
    if {$clock eq "core_clk"} {
        set interfaces {ingress ing_* reseed rsd_* egress egr_*}
    } else {
        set interfaces {apb apb_p*}
    }
    foreach {interface pattern} $interfaces {
        set names {}
        set inputs  [get_ports -quiet $pattern -filter "direction == input"]
        set outputs [get_ports -quiet $pattern -filter "direction == output"]
        if {[llength $inputs]} {
            foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
                lappend names [get_full_name [get_cells -of_objects $pin]]
            }
        }
        if {[llength $outputs]} {
            foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
                lappend names [get_full_name [get_cells -of_objects $pin]]
            }
        }
        set port_values {}
        foreach name [lsort -unique $names] {
            if {[dict exists $arrivals $name]} {
                lappend port_values [dict get $arrivals $name]
            }
        }
        if {[llength $port_values] == 0} {
            set verdict FAIL
            append clock_line "; $interface: no port registers found"
            continue
        }
        set port_low  [tcl::mathfunc::min {*}$port_values]
        set port_high [tcl::mathfunc::max {*}$port_values]
        set offset    [expr {max($port_high - $mean, $mean - $port_low)}]
        append clock_line [format "; %s: %d registers, %.0f to %.0f ps, spread %.0f ps, %.0f ps from the mean" \
                               $interface [llength $port_values] $port_low $port_high \
                               [expr {$port_high - $port_low}] $offset]
    }
    lappend lines $clock_line
}

finish $verdict [join $lines " | "]
