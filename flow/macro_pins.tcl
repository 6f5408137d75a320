# =============================================================================
# macro_pins.tcl : pin access and trial route for the SRAMs
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
read_db [file join $flow_dir place.odb]
read_constraints func

# -----------------------------------------------------------------------------
# Supply pins of the macros
# -----------------------------------------------------------------------------

# Each macro's M4 supply pins must join the grid; the check is made on the
# whole net, so a macro left out shows as a cut-off part.
foreach net {VDD VSS} {
    check_power_grid -net $net -error_file [file join $report_dir macro_grid_$net.rpt]
}

set channel [open [file join $report_dir macro_supply_vias.txt] w]
foreach inst [block_instances] {
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set vias 0
        foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
            foreach wire [$swire getWires] {
                if {![$wire isVia]} continue
                set via [$wire getTechVia]
                if {$via eq "NULL"} {
                    set via [$wire getBlockVia]
                }
                if {[[$via getBottomLayer] getName] ne "M4"} continue
                if {[$wire xMin] >= [$box xMin] && [$wire xMax] <= [$box xMax] &&
                    [$wire yMin] >= [$box yMin] && [$wire yMax] <= [$box yMax]} {
                    incr vias
                }
            }
        }
        puts $channel [format "%-55s %-4s %s %4d M4 vias" [plain_name $inst] [$inst getOrient] $net $vias]
    }
}
close $channel

# -----------------------------------------------------------------------------
# Signal pins
# -----------------------------------------------------------------------------

# Pins with no access point stop the router, so they are counted first.
if {[catch {pin_access} message]} {
    puts "Macro pins: pin access failed ($message)"
    exit 1
}

set drc_report [file join $report_dir macro_pins_drc.rpt]
file delete -force $drc_report
global_route -verbose -congestion_report_file [file join $report_dir macro_pins_congestion.rpt]
detailed_route -output_drc $drc_report

# Every macro signal pin that a net uses must end with a wire on it, and
# no marker of the router may lie within 1 um of a macro.
set unreached 0
set reached 0
foreach inst [block_instances] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$net getWire] eq "NULL"} {
            incr unreached
            puts "Unrouted macro pin [plain_name $inst]/[[$iterm getMTerm] getName]"
        } else {
            incr reached
        }
    }
}

set markers   0
set at_macros 0
set macros    [block_instances]
set near      [dbu 1.0]
set lines     {}
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set lines [split [read $channel] \n]
    close $channel
}
foreach line $lines {
    if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
    incr markers
    set x [dbu [expr {($x0 + $x1) / 2.0}]]
    set y [dbu [expr {($y0 + $y1) / 2.0}]]
    foreach inst $macros {
        set box [$inst getBBox]
        if {$x >= [$box xMin] - $near && $x <= [$box xMax] + $near &&
            $y >= [$box yMin] - $near && $y <= [$box yMax] + $near} {
            incr at_macros
            break
        }
    }
}

save_stage macro_pins

set summary "Macro pins: $reached on routed nets, $unreached on nets without wires;\
 $markers router markers, $at_macros of them at macros"
set channel [open [file join $report_dir macro_pins.txt] w]
puts $channel $summary
close $channel
puts $summary
if {$unreached || $at_macros} {
    exit 1
}
