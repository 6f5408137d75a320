# =============================================================================
# setup.tcl : libraries, paths and threads for every layout step
# =============================================================================

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] .. tools hooks.tcl]

set flow_dir  $::env(FLOW_DIR)
set synth_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}

if {[info exists ::env(LIB_CORNER)]} {
    set lib_corner $::env(LIB_CORNER)
} else {
    set lib_corner $synth_corner
}

# Standard cells first, since the first file sets the units. With CORNERS
# set, every named timing corner gets its own Liberty and the SRAM views.
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
    set timing_corner_names $::env(CORNERS)
    define_corners {*}$timing_corner_names
    foreach corner $timing_corner_names {
        foreach lib [concat [cell_liberty [dict get $timing_corners $corner]] $macro_liberty] {
            read_liberty -corner $corner $lib
        }
    }
} else {
    set timing_corner_names {}
    set liberty_files [concat [cell_liberty $lib_corner] $macro_liberty]
    if {[info exists ::env(MACRO_LIBERTY)]} {
        set liberty_files [concat [cell_liberty $lib_corner] $::env(MACRO_LIBERTY)]
    }
    foreach lib $liberty_files {
        read_liberty $lib
    }
}
set_dont_use $layout_dont_use

# -----------------------------------------------------------------------------
# Procedures for every step
# -----------------------------------------------------------------------------

# Instance name without the escapes of a flattened Verilog name.
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc read_constraints {mode} {
    read_sdc [file join $::flow_root constraints $mode.sdc]
    source $::rc_script
    set_layer_rc -layer M8 -resistance $::m8_resistance
    set_layer_rc -layer M9 -resistance $::m9_resistance
}

# Slew and load limits hold on the nets of the test controls too, which
# case analysis keeps constant in each mode, so the timer sees no slew on
# them. They are repaired with the controls free, then held again.
proc repair_design_with_test_controls {level} {
    set controls [get_ports {scan_en scan_mode}]
    unset_case_analysis $controls
    repair_design
    set_case_analysis $level $controls
}

# Routed parasitics go through a SPEF file, read back for each corner, as
# sign-off reads them. Repairs then keep them rather than estimating anew.
proc load_parasitics {name} {
    extract_parasitics -ext_model_file $::rcx_rules
    set spef [file join $::flow_dir $name.spef]
    write_spef $spef
    foreach corner [corner_names] {
        read_spef {*}[corner_option $corner] $spef
    }
}

proc save_stage {name} {
    write_db      [file join $::flow_dir $name.odb]
    write_def     [file join $::flow_dir $name.def]
    write_verilog [file join $::flow_dir $name.v]
}

# -----------------------------------------------------------------------------
# Stage reports
# -----------------------------------------------------------------------------

proc corner_names {} {
    if {[llength $::timing_corner_names]} {
        return $::timing_corner_names
    }
    return [list {}]
}

proc corner_option {corner} {
    if {$corner eq ""} {
        return {}
    }
    return [list -corner $corner]
}

# Clock pin arrival of each register, midway between early and late, at
# one corner. Clock gates and SRAMs are left out.
proc register_arrivals {clock corner} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *ICG* $master] || [string match *fake* $master]} continue
        set options [expr {$corner eq "" ? {} : [list -scene $corner]}]
        with_output_to_variable text { report_arrival {*}$options -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            dict set found [string map {\\ {}} [get_full_name [get_cells -of_objects $pin]]] [expr {($early + $late) / 2.0}]
        }
    }
    return $found
}

# Registers that launch or capture a path of the named ports, found by a
# walk through the combinational cells between them.
proc is_register {master} {
    return [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]
}

proc port_registers {patterns} {
    set block [ord::get_db_block]
    set found {}
    foreach pattern $patterns {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
            set forward [expr {[$bterm getIoType] eq "INPUT"}]
            set nets [list [$bterm getNet]]
            set seen [dict create]
            while {[llength $nets]} {
                set net [lindex $nets end]
                set nets [lrange $nets 0 end-1]
                if {[dict exists $seen [$net getId]]} continue
                dict set seen [$net getId] 1
                foreach iterm [$net getITerms] {
                    if {$forward == [$iterm isOutputSignal]} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock]} continue
                    if {[is_register $master]} {
                        dict set found [plain_name $inst] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] ne "SIGNAL"} continue
                        if {$forward == [$other isOutputSignal]} {
                            lappend nets [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return [dict keys $found]
}

proc instance_count {} {
    set counts [dict create cells 0 taps 0 fill 0 macros 0 area 0.0 fixed_area 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            dict incr counts macros
            dict set counts fixed_area [expr {[dict get $counts fixed_area] + $area}]
        } elseif {[$master getType] eq "CORE_WELLTAP"} {
            dict incr counts taps
            dict set counts fixed_area [expr {[dict get $counts fixed_area] + $area}]
        } elseif {[$master isFiller]} {
            dict incr counts fill
        } else {
            dict incr counts cells
            dict set counts area [expr {[dict get $counts area] + $area}]
        }
    }
    return $counts
}

# Cells, timing at each corner, clock latency and skew, and the spread of
# the port registers' clock arrivals about the mean of all registers.
proc report_stage_summary {stage} {
    set report_dir [file join $::flow_dir reports]
    file mkdir $report_dir
    set path [file join $report_dir ${stage}_summary.rpt]
    set channel [open $path w]

    set counts [instance_count]
    set core [[ord::get_db_block] getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set utilisation [expr {100.0 * ([dict get $counts area] + [dict get $counts fixed_area]) / $core_area}]
    puts $channel [format "placed cells     %d (and %d taps, %d fill)" \
                       [dict get $counts cells] [dict get $counts taps] [dict get $counts fill]]
    puts $channel [format "cell area        %.1f um2" [dict get $counts area]]
    puts $channel [format "utilisation      %.1f%% of %.0f um2" $utilisation $core_area]

    foreach corner [corner_names] {
        set option [corner_option $corner]
        puts $channel [format "%-6s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
                           [expr {$corner eq "" ? "-" : $corner}] \
                           [worst_slack -max {*}$option] [total_negative_slack -max {*}$option] \
                           [worst_slack -min {*}$option] [total_negative_slack -min {*}$option]]
    }

    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set port_regs [port_registers {ing_* rsd_* egr_*}]
        foreach corner [corner_names] {
            set arrivals [register_arrivals core_clk $corner]
            set values [dict values $arrivals]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set worst 0.0
            set worst_pin {}
            set measured 0
            foreach name $port_regs {
                if {![dict exists $arrivals $name]} continue
                incr measured
                set offset [expr {abs([dict get $arrivals $name] - $mean)}]
                if {$offset > $worst} {
                    set worst $offset
                    set worst_pin $name
                }
            }
            puts $channel [format "%-6s core_clk registers %d: latency mean %.1f ps, range %.1f to %.1f ps (%.1f ps)" \
                               [expr {$corner eq "" ? "-" : $corner}] [llength $values] $mean $low $high [expr {$high - $low}]]
            puts $channel [format "%-6s port registers %d: worst %.1f ps from the mean (%s)" \
                               [expr {$corner eq "" ? "-" : $corner}] $measured $worst $worst_pin]
        }
    }
    close $channel

    report_clock_skew -digits 1 >> $path
    report_clock_latency -digits 1 >> $path
    report_checks -path_delay max -group_path_count 1 -format end >> $path
    report_checks -path_delay min -group_path_count 1 -format end >> $path
    report_checks -path_delay max -group_path_count 20 -format full_clock -digits 1 \
        > [file join $report_dir ${stage}_setup.rpt]
    report_checks -path_delay min -group_path_count 20 -format full_clock -digits 1 \
        > [file join $report_dir ${stage}_hold.rpt]
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $report_dir ${stage}_electrical.rpt]

    set channel [open $path]
    puts [read $channel]
    close $channel
}
