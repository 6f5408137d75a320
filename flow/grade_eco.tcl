# =============================================================================
# grade_eco.tcl : setup repair at 909 ps on the routed database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] .. tools grade_hooks.tcl]

# =============================================================================
# Settings
# =============================================================================

# Setup slack in ps that each repair step aims for at SS, against the
# grade's constraints with the port delays tightened below.
set grade_setup_margin  5

# A top reads every core_clk port through the Liberty model without the
# common-path credit of the block's clock tree, which sign-off takes: 12.2
# ps at SS for the ingress, re-seed and egress ports of this layout. The
# repair therefore takes their input and output delays 12 ps tighter, so
# that no model reads a negative slack where sign-off passes.
set port_tightening     12
set port_budgets        {ing 400 rsd 500 egr 450}

# A swap, an upsizing or a buffer is refused where a hold path through the
# cell keeps less than this many ps at either corner, so the release's
# worst hold (9.7 ps at FF, on a scan hop) stays the worst. Hold is not
# repaired again: nearly every scan hop meets hold by under 20 ps, and each
# ps of hold margin there costs about 700 cells.
set hold_guard          12

# Rounds of each repair step; refused cells are held for the next round.
set repair_rounds       3

set start_db   $::env(GRADE_START)
set start_spef $::env(GRADE_SPEF)

# =============================================================================
# Release database at the grade's period
# =============================================================================

read_db $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach corner $timing_corner_names {
    read_spef -corner $corner ${start_spef}_$corner.spef
}
read_constraints func_1g1

set outside [at_mean_arrival core_clk]
foreach {interface budget} $port_budgets {
    set inputs  [get_ports -quiet ${interface}_* -filter "direction == input"]
    set outputs [get_ports -quiet ${interface}_* -filter "direction == output"]
    set_input_delay  {*}$outside -max [expr {$budget + $port_tightening}] $inputs
    set_output_delay {*}$outside -max [expr {$budget + $port_tightening}] $outputs
}

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set_thread_count $route_threads

proc save_step {name} {
    write_db  [file join $::flow_dir $name.odb]
    write_def [file join $::flow_dir $name.def]
}

proc slack_line {label} {
    set text $label
    foreach corner $::timing_corner_names {
        append text [format "  %s setup %.1f (TNS %.1f) hold %.1f" $corner \
                         [worst_slack -max {*}[corner_option $corner]] \
                         [total_negative_slack -max {*}[corner_option $corner]] \
                         [worst_slack -min {*}[corner_option $corner]]]
    }
    puts "GRADE: $text"
    return $text
}

proc electrical_counts {} {
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -max_fanout -violators
    }
    return [regexp -all -line {\(VIOLATED\)} $text]
}

set summary {}
lappend summary [slack_line start]
set electrical_start [electrical_counts]
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock -digits 1 \
    > [file join $report_dir grade_start_setup.rpt]

# =============================================================================
# Cells as routed
# =============================================================================

remove_fillers
global_route -start_incremental

proc net_pins {net} {
    set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    return [lsort $pins]
}

set before [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

# Registers, clock gates, clock tree cells, macros and taps keep their
# masters, so the tree and the chains stay as signed off. A register is
# swapped only in its own step below.
proc drives_clock {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set held 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] eq "CORE_WELLTAP" ||
        [is_register $master] || [string match ICG* [$master getName]] || [drives_clock $inst]} {
        $inst setDoNotTouch 1
        incr held
    }
}
puts "GRADE: $held registers, clock gates, clock cells, macros and taps held"

# =============================================================================
# Checks on a changed cell
# =============================================================================

proc output_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}

proc hold_through {inst} {
    set worst 1e9
    foreach pin [output_pins $inst] {
        foreach path_end [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}

# The same footprint in another threshold flavour: the master's name
# without its flavour suffix.
proc base_name {master_name} {
    regsub {_ASAP7_75t_(L|SL)$} $master_name {} base
    return $base
}

proc changed_masters {} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::before $name]} continue
        set old [lindex [dict get $::before $name] 0]
        if {[[$inst getMaster] getName] ne $old} {
            lappend found $inst
        }
    }
    return $found
}

proc restore_master {inst} {
    set old [lindex [dict get $::before [$inst getName]] 0]
    $inst swapMaster [[ord::get_db] findMaster $old]
    $inst setDoNotTouch 1
}

# The repair's own legalization may push a neighbour of a resized cell or
# of a new buffer aside. A locked cell is never resized, so the repair runs
# on placed cells and every release cell goes back to its place after it.
proc restore_places {} {
    set count 0
    dict for {name entry} $::before {
        set inst [$::block findInst $name]
        set place [lindex $entry 1]
        if {[$inst getLocation] ne $place} {
            $inst setLocation {*}$place
            incr count
        }
    }
    return $count
}

# Sites in a row: every placed cell's span, by row origin.
proc row_spans {} {
    set spans [dict create]
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        for {set y [$box yMin]} {$y < [$box yMax]} {incr y [dbu $::row_height]} {
            dict lappend spans $y [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
    return $spans
}

proc update_span {spans inst} {
    set box [$inst getBBox]
    set y [$box yMin]
    set name [$inst getName]
    set row [lmap span [dict get $spans $y] {expr {[lindex $span 2] eq $name ? [continue] : $span}}]
    lappend row [list [$box xMin] [$box xMax] $name]
    dict set spans $y $row
    return $spans
}

proc rows_cover {x_low x_high y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x_low && [$box xMax] >= $x_high} {
            return 1
        }
    }
    return 0
}

# A resized cell keeps its origin; its new span must lie in a row and leave
# every other cell's span alone.
proc fits_in_place {inst spans} {
    set box [$inst getBBox]
    set x_low [$box xMin]
    set x_high [$box xMax]
    set y [$box yMin]
    if {![rows_cover $x_low $x_high $y]} {
        return 0
    }
    if {![dict exists $spans $y]} {
        return 1
    }
    foreach span [dict get $spans $y] {
        lassign $span other_low other_high other
        if {$other eq [$inst getName]} continue
        if {$other_low < $x_high && $other_high > $x_low} {
            return 0
        }
    }
    return 1
}

set changes [dict create]

# Repair may spend area for speed: every picosecond here is needed, and
# the area left is bounded by the utilization check.
grade_repair_settings

# =============================================================================
# Threshold swaps
# =============================================================================

# LVT to SLVT keeps footprint and pin shapes, so no cell moves and no wire
# changes.
set refused 0
for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_setup_by swap $grade_setup_margin
    set pushed [restore_places]
    if {$pushed} {
        error "GRADE: threshold swaps moved $pushed cells"
    }
    set refused_now 0
    foreach inst [changed_masters] {
        set name [$inst getName]
        if {[dict exists $changes $name]} continue
        set old [lindex [dict get $before $name] 0]
        set new [[$inst getMaster] getName]
        if {[base_name $old] ne [base_name $new]} {
            error "GRADE: threshold swap changed the footprint of $name from $old to $new"
        }
        if {[hold_through $inst] < $hold_guard} {
            restore_master $inst
            incr refused_now
            continue
        }
        dict set changes $name [list swap $old $new]
    }
    incr refused $refused_now
    lappend summary [slack_line "swap round $round: [dict size $changes] kept, $refused_now refused"]
    if {$refused_now == 0} break
}
# -----------------------------------------------------------------------------
# Registers on failing paths
# -----------------------------------------------------------------------------

# A register is swapped only where it launches or captures a path that
# still misses; an SLVT flop also shortens its scan hop, so the hold of its
# inputs and of its output is checked.
proc register_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        if {($direction eq "out") == [$iterm isOutputSignal]} {
            lappend pins [sta::db_to_sta_pin $iterm]
        }
    }
    return $pins
}

proc worst_around {inst delay} {
    set worst 1e9
    set scenes [expr {$delay eq "max" ? {-scenes slow} : {}}]
    foreach pin [register_pins $inst in] {
        foreach path_end [find_timing_paths -path_delay $delay -to $pin {*}$scenes -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    foreach pin [register_pins $inst out] {
        foreach path_end [find_timing_paths -path_delay $delay -through $pin {*}$scenes -group_path_count 1] {
            set worst [expr {min($worst, [get_property $path_end slack])}]
        }
    }
    return $worst
}

set candidates [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $grade_setup_margin -scenes slow \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path_end endpoint] [get_property $path_end startpoint]] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[is_register [$inst getMaster]] && [string match *_ASAP7_75t_L [[$inst getMaster] getName]]} {
            dict set candidates [$inst getName] $inst
        }
    }
}
# Where the faster flop leaves its own scan hop under the guard, a hold
# cell before the next flop's scan input gives the hop its time back. The
# hop is timed in shift mode at 10 ns, where the cell costs nothing.
proc scan_hops {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI" &&
                [get_property [sta::db_to_sta_pin $load] slack_min] < $::hold_guard} {
                lappend pins [sta::db_to_sta_pin $load]
            }
        }
    }
    return $pins
}

proc database_instance {object} {
    if {[string match *dbInst* $object]} {
        return $object
    }
    return [sta::sta_to_db_inst $object]
}

unset_dont_use [get_lib_cells $hold_cells]
set hop_cell    HB1xp67_ASAP7_75t_L
set hop_cells   0
set register_swaps 0
set register_refused 0
dict for {name inst} $candidates {
    set old [[$inst getMaster] getName]
    set setup_before [worst_around $inst max]
    trial_begin
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster [regsub {_L$} $old _SL]]
    set hops {}
    if {[worst_around $inst max] > $setup_before + 0.5} {
        foreach pin [scan_hops $inst] {
            set next [[sta::sta_to_db_pin $pin] getInst]
            $next setDoNotTouch 0
            lappend hops [insert_buffer -buffer_cell $hop_cell -load_pins [list $pin] \
                              -buffer_name grade_hop -net_name grade_hop]
            $next setDoNotTouch 1
        }
    }
    if {[worst_around $inst max] > $setup_before + 0.5 && [worst_around $inst min] >= $hold_guard &&
        [lsearch -exact [lmap hop $hops {expr {[hold_through [database_instance $hop]] >= $hold_guard}}] 0] < 0} {
        $inst setDoNotTouch 1
        trial_keep
        dict set changes $name [list swap $old [[$inst getMaster] getName]]
        incr register_swaps
        incr hop_cells [llength $hops]
    } else {
        trial_undo
        [$block findInst $name] setDoNotTouch 1
        incr register_refused
    }
}
set_dont_use [get_lib_cells $hold_cells]
lappend summary [slack_line "register swaps: $register_swaps of [dict size $candidates] kept with $hop_cells hold cells on their scan hops, $register_refused refused"]
save_step grade_swap

# =============================================================================
# Upsizing into free sites
# =============================================================================

set refused_sites 0
set refused_hold 0
for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_setup_by size $grade_setup_margin
    puts "GRADE: [restore_places] cells pushed aside by upsizing put back"
    set spans [row_spans]
    set refused_now 0
    foreach inst [changed_masters] {
        set name [$inst getName]
        set old [lindex [dict get $before $name] 0]
        set new [[$inst getMaster] getName]
        if {[dict exists $changes $name] && [lindex [dict get $changes $name] 2] eq $new} continue
        if {![fits_in_place $inst $spans]} {
            restore_master $inst
            incr refused_sites
            incr refused_now
            continue
        }
        if {[hold_through $inst] < $hold_guard} {
            restore_master $inst
            incr refused_hold
            incr refused_now
            continue
        }
        set kind [expr {[base_name $old] eq [base_name $new] ? "swap" : "resize"}]
        dict set changes $name [list $kind $old $new]
    }
    lappend summary [slack_line "size round $round: $refused_now refused"]
    if {$refused_now == 0} break
}
puts "GRADE: upsizing refused $refused_sites cells without free sites and $refused_hold on hold paths"

# -----------------------------------------------------------------------------
# Path cells and the drivers of their side inputs
# -----------------------------------------------------------------------------

# The timer gives a cell's output the slowest slew of all its inputs, so a
# weak driver on a side input of an adder slows the carry chain behind it
# although it lies on no failing path. The repair sizes only path cells:
# here every path cell and each side input's driver tries the larger drives
# and the SLVT flavour of its own function, one cell at a time, and keeps
# the change that gains most in total negative slack at SS.
proc drive_options {master_name} {
    if {![regexp {^(.+?)x(\d+(?:p\d+)?f?)_ASAP7_75t_(L|SL)$} $master_name -> function drive flavour]} {
        return {}
    }
    set current [[ord::get_db] findMaster $master_name]
    set options {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set name [$master getName]
            if {$name eq $master_name || ![regexp "^${function}x\[0-9pf\]+_ASAP7_75t_(L|SL)\$" $name]} continue
            if {[$master getWidth] < [$current getWidth]} continue
            set barred 0
            foreach pattern $::layout_dont_use {
                if {[string match $pattern $name]} {
                    set barred 1
                }
            }
            if {!$barred} {
                lappend options $master
            }
        }
    }
    return $options
}

proc setup_cost {} {
    return [total_negative_slack -max -corner slow]
}

# Drivers of a cell's inputs that the repair may change
proc input_drivers {inst} {
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

# Drivers of the side inputs whose slew is above that of the path's own
# input, which alone can set the output's slew
proc slow_side_drivers {inst path_pin} {
    if {[get_property $path_pin direction] ne "input"} {
        return {}
    }
    set path_slew [get_property $path_pin slew_max]
    set drivers {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[get_property [sta::db_to_sta_pin $iterm] slew_max] <= $path_slew} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} {
            lappend drivers [$driver getInst]
        }
    }
    return $drivers
}

# Nets of the failing paths and of their side inputs
proc path_nets {} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $::grade_setup_margin -scenes slow \
                          -group_path_count 100000 -endpoint_path_count 1] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            foreach other [[$iterm getInst] getITerms] {
                set net [$other getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                    dict set found [$net getName] $net
                }
            }
        }
    }
    return $found
}

proc sizing_candidates {} {
    set found [dict create]
    foreach path_end [find_timing_paths -path_delay max -slack_max $::grade_setup_margin -scenes slow \
                          -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        foreach pin [[$path_end path] pins] {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || $iterm eq ""} continue
            set inst [$iterm getInst]
            if {![$inst isDoNotTouch]} {
                dict set found [$inst getName] $inst
            }
            foreach driver [slow_side_drivers $inst $pin] {
                dict set found [$driver getName] $driver
                foreach second [input_drivers $driver] {
                    dict set found [$second getName] $second
                }
            }
        }
    }
    return [dict values $found]
}

set sized 0
for {set round 1} {$round <= $repair_rounds} {incr round} {
    set spans [row_spans]
    set gained 0
    foreach inst [sizing_candidates] {
        set name [$inst getName]
        set original [$inst getMaster]
        set cost [setup_cost]
        set worst [worst_slack -max -corner slow]
        set best {}
        foreach option [drive_options [$original getName]] {
            $inst swapMaster $option
            if {[fits_in_place $inst $spans] && [setup_cost] > $cost + 0.05 &&
                [worst_slack -max -corner slow] >= $worst - 0.01 && [hold_through $inst] >= $hold_guard} {
                set cost [setup_cost]
                set best $option
            }
            $inst swapMaster $original
        }
        if {$best eq ""} continue
        $inst swapMaster $best
        set old [lindex [dict get $before $name] 0]
        set new [$best getName]
        set kind [expr {[base_name $old] eq [base_name $new] ? "swap" : "resize"}]
        dict set changes $name [list $kind $old $new]
        set spans [update_span $spans $inst]
        incr gained
    }
    incr sized $gained
    lappend summary [slack_line "side-input sizing round $round: $gained cells changed"]
    if {$gained == 0} break
}
save_step grade_size

# =============================================================================
# Buffering
# =============================================================================

# Only the nets of the failing paths and of their side inputs may take
# buffers: the repair otherwise sharpens slews all over the adders, with
# four times the buffers for the same slack and more area than is left.
set free_nets [path_nets]
set held_for_buffering {}
set held_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $free_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_for_buffering $net
    }
}
puts "GRADE: [dict size $free_nets] nets of failing paths and their side inputs free for buffering"

# A buffer that isolates loads also speeds up the path through it: a round
# that puts one on a hold path under the guard is taken back, and the net
# it split is held for the next round.
for {set round 1} {$round <= $repair_rounds} {incr round} {
    trial_begin
    repair_setup_by buffer $grade_setup_margin
    set split {}
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || [hold_through $inst] >= $hold_guard} continue
        set driver_net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        while {[$driver_net getFirstOutput] ne "NULL" &&
               ![dict exists $before [[[$driver_net getFirstOutput] getInst] getName]]} {
            set upstream [[$driver_net getFirstOutput] getInst]
            set driver_net [[lindex [lmap iterm [$upstream getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0] getNet]
        }
        lappend split [$driver_net getName]
    }
    if {[llength $split] == 0} break
    trial_undo
    foreach name [lsort -unique $split] {
        set net [$block findNet $name]
        $net setDoNotTouch 1
        lappend held_for_buffering $net
        incr held_nets
    }
    lappend summary [slack_line "buffer round $round taken back: [llength [lsort -unique $split]] nets on hold paths held"]
}
if {[llength $split]} {
    error "GRADE: buffering still puts buffers on hold paths after $repair_rounds rounds"
}
trial_keep
foreach net $held_for_buffering {
    $net setDoNotTouch 0
}

set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend new_cells $inst
        dict set changes [$inst getName] [list buffer {} [[$inst getMaster] getName]]
    }
}

# Only the added buffers move to legal sites.
puts "GRADE: [restore_places] cells pushed aside by buffering put back"
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

lappend summary [slack_line "buffering: [llength $new_cells] buffers"]
save_step grade_buffer

# =============================================================================
# Release cells in place
# =============================================================================

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 1] ne [$inst getLocation]} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "GRADE: [llength $moved] release cells moved, first [lindex $moved 0]"
}

set channel [open [file join $report_dir grade_changes.tsv] w]
puts $channel "instance\tchange\tfrom\tto"
set counts [dict create swap 0 resize 0 buffer 0]
dict for {name change} $changes {
    lassign $change kind old new
    dict incr counts $kind
    puts $channel [join [list [string map {\\ {}} $name] $kind $old $new] \t]
}
close $channel
puts "GRADE: [dict get $counts swap] threshold swaps, [dict get $counts resize] upsized, [dict get $counts buffer] buffers"

# =============================================================================
# Nets whose pins changed
# =============================================================================

# A threshold swap keeps every pin shape, so only upsized cells and the
# nets that buffering split are routed again.
set touched [dict create]
dict for {name change} $changes {
    if {[lindex $change 0] eq "swap"} continue
    set inst [$block findInst $name]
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
puts "GRADE: [dict size $touched] nets to route again"
set channel [open [file join $report_dir grade_rerouted.txt] w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

global_route -end_incremental

# =============================================================================
# Route, fill and save
# =============================================================================

set drc_report [file join $report_dir grade_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

filler_placement $fill_cells
global_connect
check_placement
save_stage eco

set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all {bbox = } [read $channel]]
    close $channel
}
puts "GRADE: $markers router markers left"

load_parasitics grade_routed
lappend summary [slack_line "routed"]
set channel [open [file join $report_dir grade_summary.txt] w]
puts $channel [join $summary \n]
puts $channel "electrical violations: start $electrical_start, routed [electrical_counts]"
puts $channel "router markers: $markers"
close $channel
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock -digits 1 \
    > [file join $report_dir grade_routed_setup.rpt]
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock -digits 1 \
    > [file join $report_dir grade_routed_hold.rpt]
if {$markers > 0} {
    exit 1
}
