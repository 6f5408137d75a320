# =============================================================================
# check.tcl : constraint, macro and supply checks on a stage
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set stage  $::env(CHECK_STAGE)
set mode   $::env(CHECK_MODE)
set report [file join $flow_dir reports check_${stage}_$mode.txt]
file mkdir [file dirname $report]
read_db [file join $flow_dir $stage.odb]

set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "CHECK FAULT: $text"
}

# =============================================================================
# Names in the constraints
# =============================================================================

# Each query of the SDC is run once for every pattern it names, and a
# pattern that finds nothing is a fault.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query ::original_$query
    proc $query {args} [string map [list QUERY $query] {
        set options {}
        set patterns {}
        for {set i 0} {$i < [llength $args]} {incr i} {
            set word [lindex $args $i]
            if {$word in {-filter -of_objects}} {
                lappend options $word [lindex $args [incr i]]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        if {"-of_objects" ni $options && "-quiet" ni $options} {
            foreach pattern $patterns {
                if {[llength [::original_QUERY -quiet {*}$options $pattern]] == 0} {
                    fault "QUERY $pattern matches nothing"
                }
            }
        }
        return [::original_QUERY {*}$args]
    }]
}

read_sdc [file join $flow_root constraints $mode.sdc]

foreach query $queries {
    rename $query {}
    rename ::original_$query $query
}
source $rc_script
estimate_parasitics -placement

# =============================================================================
# Unconstrained endpoints
# =============================================================================

# check_setup also lists endpoints reached only from unclocked ports under
# set_max_delay; those that a path does reach count as constrained.
set listing [file join $flow_dir reports unconstrained_$mode.txt]
check_setup -verbose -unconstrained_endpoints > $listing
set channel [open $listing]
set unconstrained 0
foreach line [split [read $channel] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pattern [string map {[ \\[ ] \\]} $name]
    set objects [get_pins -quiet $pattern]
    if {![llength $objects]} {
        set objects [get_ports -quiet $pattern]
    }
    if {![llength [find_timing_paths -to $objects -path_delay max]]} {
        fault "$mode: endpoint $name is unconstrained"
        incr unconstrained
    }
}
close $channel

# =============================================================================
# Macros
# =============================================================================

# A macro within one M4 track of a long core edge counts as flush with it.
set block   [ord::get_db_block]
set core    [$block getCoreArea]
set track   [dbu 0.048]
set placed  {}
foreach inst [block_instances] {
    set name [plain_name $inst]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fault "macro $name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$core yMax] - [$box yMax] <= $track} {
        set edge north
    } elseif {[$box yMin] - [$core yMin] <= $track} {
        set edge south
    } else {
        fault "macro $name is flush with neither long core edge"
        set edge none
    }
    set wanted [dict get {north R90 south R270 none {}} $edge]
    if {$edge ne "none" && [$inst getOrient] ni $wanted} {
        fault "macro $name is [$inst getOrient], not [join $wanted { or }]"
    }
    foreach other $placed {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fault "macro $name overlaps [plain_name $other]"
        }
    }
    lappend placed $inst
}

# =============================================================================
# Supplies
# =============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fault "supply pin [plain_name $inst]/[[$iterm getMTerm] getName] is not connected"
            }
        }
    }
}
if {$open_supplies > 10} {
    fault "[expr {$open_supplies - 10}] more supply pins are not connected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file [file join $flow_dir reports grid_$net.rpt]} message]} {
        fault "$net grid: $message"
    }
}

# =============================================================================
# Verdict
# =============================================================================

set channel [open $report w]
puts $channel "stage $stage, mode $mode: [llength $faults] faults"
puts $channel [format "setup WNS %.1f ps, hold WNS %.1f ps (placement parasitics, ideal clocks)" \
                   [worst_slack -max] [worst_slack -min]]
foreach text $faults {
    puts $channel $text
}
close $channel

if {[llength $faults]} {
    puts "CHECK FAILED: [llength $faults] faults in $stage ($mode), see $report"
    exit 1
}
puts "CHECK PASSED: $stage ($mode)"
