# =============================================================================
# clock_tree_report.tcl : levels, taps and arrivals of the core_clk tree
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set tree_db    $::env(TREE_DB)
set tree_table $::env(TREE_TABLE)
set tree_clock core_clk

if {[file extension $tree_db] eq ".odb"} {
    read_db $tree_db
} else {
    read_def $tree_db
}
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Walk from the port
# -----------------------------------------------------------------------------

# Arrival at a pin, midway between early and late, in ps.
proc pin_arrival {pin_name} {
    with_output_to_variable text { report_arrival -digits 3 [get_pins $pin_name] }
    if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [format %.1f [expr {($early + $late) / 2.0}]]
    }
    return -
}

proc net_length {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [format %.1f [microns [$wire getLength]]]
    }
    set box [$net getTermBBox]
    return [format %.1f [microns [expr {[$box dx] + [$box dy]}]]]
}

proc is_tree_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

set port [$block findBTerm $tree_clock]
set port_box [$port getBBox]
set rows [list [list $tree_clock port 0 \
    [format %.2f [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]] \
    [format %.2f [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]] - 0.0 \
    [net_length [$port getNet]] [[$port getNet] getNonDefaultRule]]]
set queue [list [list [$port getNet] 0 $tree_clock]]
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level parent
    set buffers {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_tree_buffer $inst]} {
            lappend buffers $inst
        } else {
            incr sinks
        }
    }
    foreach inst $buffers {
        set output [$inst findITerm Y]
        set out_net [$output getNet]
        lassign [$inst getLocation] x y
        set name [plain_name $inst]
        lappend rows [list $name [[$inst getMaster] getName] [expr {$level + 1}] \
            [format %.2f [microns $x]] [format %.2f [microns $y]] $parent \
            [pin_arrival [$inst getName]/A] [net_length $out_net] [$out_net getNonDefaultRule]]
        if {$out_net ne "NULL"} {
            lappend queue [list $out_net [expr {$level + 1}] $name]
        }
    }
    dict incr sink_count $parent $sinks
}

# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------

file mkdir [file dirname $tree_table]
set channel [open $tree_table w]
puts $channel "buffer\tmaster\tlevel\tx_um\ty_um\tparent\tarrival_ps\tnet_um\tndr\tsinks"
foreach row $rows {
    set name [lindex $row 0]
    set sinks [expr {[dict exists $sink_count $name] ? [dict get $sink_count $name] : 0}]
    set rule [lindex $row 8]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    puts $channel [join [concat [lrange $row 0 7] [list $rule $sinks]] \t]
}
close $channel
puts "Clock tree: [expr {[llength $rows] - 1}] buffers written to $tree_table"

# -----------------------------------------------------------------------------
# Registers and worst paths
# -----------------------------------------------------------------------------

set arrivals [dict values [register_arrivals $tree_clock {}]]
set sorted [lsort -real $arrivals]
set low [lindex $sorted 0]
set high [lindex $sorted end]
set sum 0.0
foreach value $arrivals {
    set sum [expr {$sum + $value}]
}
puts [format "Clock tree: %d registers, insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
          [llength $arrivals] $low $high [expr {$sum / [llength $arrivals]}] [expr {$high - $low}]]

if {[info exists ::env(TREE_PATHS)]} {
    with_output_to_variable setup_text {
        report_checks -path_delay max -format full_clock_expanded -digits 1
    }
    with_output_to_variable hold_text {
        report_checks -path_delay min -format full_clock_expanded -digits 1
    }
    set channel [open $::env(TREE_PATHS) w]
    puts $channel $setup_text
    puts $channel $hold_text
    close $channel
    # Each path group reports its worst path; the least slack of all counts.
    foreach {kind text} [list setup $setup_text hold $hold_text] {
        set worst {}
        foreach path [lrange [split [string map [list Startpoint: \x01] $text] \x01] 1 end] {
            if {![regexp {([-0-9.]+)\s+slack} $path -> slack]} continue
            set credit 0.0
            regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $path -> credit
            regexp {^\s*(\S+)} $path -> start
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $credit $start]
            }
        }
        lassign $worst slack credit start
        puts "Clock tree: worst $kind slack $slack ps from $start, common-path credit [format %.1f [expr {abs($credit)}]] ps"
    }
}

# -----------------------------------------------------------------------------
# Clock network power
# -----------------------------------------------------------------------------

# The Clock group holds the tree buffers and clock gates, with the
# switching of the nets that they drive, the register clock pins included.
# Its activity is the clock's own, so the figure does not rest on a bench.
if {[info exists ::env(TREE_POWER)] && $::env(TREE_POWER)} {
    with_output_to_variable power_text { report_power }
    if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $power_text -> internal switching leakage total]} {
        error "Clock tree: no Clock group in report_power"
    }
    puts [format "Clock tree: clock network power %.2f mW (internal %.2f, switching %.2f, leakage %.3f) at %s" \
              [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] \
              [expr {$leakage * 1e3}] $lib_corner]
}
