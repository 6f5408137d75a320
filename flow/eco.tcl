# =============================================================================
# eco.tcl : timing repair on the routed and filled database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

# The ECO runs twice: in func it repairs design rules, setup and hold, and
# in shift the hold of the scan paths, which func does not time.
set mode $::env(ECO_MODE)
if {$mode eq "func"} {
    set start  fill
    set result eco_func
} else {
    set start  eco_func
    set result eco
}

read_db [file join $flow_dir $start.odb]
set ::clock_tree_built 1
read_constraints $mode
if {$mode eq "shift"} {
    unset_case_analysis [get_ports scan_en]
}
load_parasitics ${result}_before
report_stage_summary ${result}_before

set block [ord::get_db_block]
set_thread_count $route_threads

# -----------------------------------------------------------------------------
# Cells as routed
# -----------------------------------------------------------------------------

remove_fillers

# Every cell placed now is locked for legalization, so that only cells that
# the repair adds or resizes move. Each cell is remembered with its master
# and place, and each net with its pins, to find the nets to route again.
proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# =============================================================================
# Repair
# =============================================================================

global_route -start_incremental
if {$mode eq "func"} {
    repair_design_with_test_controls 0
    repair_timing -setup -setup_margin 0
}
unset_dont_use [get_lib_cells $hold_cells]
set critical_file [file join $flow_dir eco_func_critical.txt]
set critical_nets {}
if {$mode eq "shift"} {
    set channel [open $critical_file]
    foreach name [split [read -nonewline $channel] \n] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: no net $name of the critical func paths"
        }
        $net setDoNotTouch 1
        lappend critical_nets $net
    }
    close $channel
    puts "ECO: [llength $critical_nets] nets of critical func paths kept from hold repair"
}
repair_timing -hold -hold_margin $eco_hold_margin
foreach net $critical_nets {
    $net setDoNotTouch 0
}

proc unchanged {inst} {
    set name [$inst getName]
    return [expr {[dict exists $::before $name] &&
                  [dict get $::before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [unchanged $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# -----------------------------------------------------------------------------
# Nets whose pins changed
# -----------------------------------------------------------------------------

set touched [dict create]
set changed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [unchanged $inst]} continue
    incr changed
    if {$mode eq "shift" && ![dict exists $before [$inst getName]]} {
        $inst setDoNotTouch 1
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set touched $name $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: $changed cells added, resized or moved; [dict size $touched] nets to route again"

global_route -end_incremental

# =============================================================================
# Route, fill and save
# =============================================================================

set report_dir [file join $flow_dir reports]
set drc_report [file join $report_dir ${result}_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

filler_placement $fill_cells
global_connect
check_placement
save_stage $result

set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all {bbox = } [read $channel]]
    close $channel
}
puts "ECO: $markers router markers left"

load_parasitics $result
report_stage_summary $result
if {$markers > 0} {
    exit 1
}

# Nets of the func paths that the shift ECO must leave alone
if {$mode eq "func"} {
    set critical [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $eco_protect_slack \
                          -group_path_count 100000 -endpoint_path_count 20] {
        foreach pin [[$path_end path] pins] {
            set net [$pin net]
            if {$net ne "NULL" && $net ne ""} {
                dict set critical [[sta::sta_to_db_net $net] getName] 1
            }
        }
    }
    set channel [open $critical_file w]
    puts $channel [join [dict keys $critical] \n]
    close $channel
    puts "ECO: [dict size $critical] nets on func paths under $eco_protect_slack ps of setup slack"
}
