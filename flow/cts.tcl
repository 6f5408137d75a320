# =============================================================================
# cts.tcl : clock trees and timing repair at both corners
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir place.odb]
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# An SRAM behind a clock gate of its own is clocked by that gate, a sink of
# the register tree. Placement can leave the gate tens of um from the
# macro, so it moves to the row just off the macro's clock pin, on the side
# of the centre band. An SRAM on the ungated clock would get a tree of its
# own, clocked well before the registers around it, so its pin leaves the
# clock net while the tree is built and joins the nearest leaf net after.
set block [ord::get_db_block]
set held_clock_pins {}
foreach inst [block_instances] {
    foreach pin_name $macro_clock_pins {
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set gate {}
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isOutputSignal] && [string match ICG* [[[$load getInst] getMaster] getName]]} {
                set gate [$load getInst]
            }
        }
        if {$gate eq ""} {
            lappend held_clock_pins $iterm
            $iterm disconnect
            continue
        }

        set pin   [$iterm getBBox]
        set macro [$inst getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$macro yMin] > [[$block getCoreArea] yMin] + [dbu 1.0]} {
            set y [expr {[$macro yMin] - [dbu [expr {$macro_halo + $row_height}]]}]
        } else {
            set y [expr {[$macro yMax] + [dbu $macro_halo]}]
        }
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
    }
}
detailed_placement
puts "Clock tree: [llength $held_clock_pins] SRAM clock pins held off the tree"

# =============================================================================
# Trees
# =============================================================================

clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -max_skew  $clock_max_skew \
    -apply_ndr none

# The tree builder names the buffers at the register clock pins
# clkbuf_leaf_*; the held pin joins the net of the nearest one.
proc nearest_leaf {iterm} {
    lassign [$iterm getAvgXY] found x y
    set best {}
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} continue
        lassign [$inst getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$inst findITerm Y] getNet]
        }
    }
    return $best
}

foreach iterm $held_clock_pins {
    set net [nearest_leaf $iterm]
    $iterm connect $net
    puts "Clock tree: [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName] on [$net getName]"
}

# Spare flops are sinks of the tree like any flop; once it is built they
# move to leaves that clock flops alone and are protected (spares_clock.tcl).
if {[llength $spare_groups]} {
    source [file join $flow_root flow spares_clock.tcl]
}

# A clock with few registers can be left without a tree. A buffer at its
# port then gives the registers a driver inside the block.
foreach clock_port {core_clk apb_clk} {
    set net   [[$block findBTerm $clock_port] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -net [$net getName] -buffer_cell $clock_root_buffer \
        -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "Clock tree: root buffer added on $clock_port"
}

# -----------------------------------------------------------------------------
# Trunk rule
# -----------------------------------------------------------------------------

# Every clock net that drives only tree buffers gets the trunk rule; the
# leaf nets, which reach registers, clock gates and SRAMs, keep the default.
# The walk starts at the clock ports and passes through buffers, inverters
# and clock gates.
proc is_tree_cell {inst} {
    return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

create_ndr -name clock_trunk -spacing $clock_trunk_rule
set trunk_nets 0
set queue {}
foreach clock_port {core_clk apb_clk} {
    lappend queue [[$block findBTerm $clock_port] getNet]
}
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads 0
    set tree_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        incr loads
        if {[is_tree_cell $inst]} {
            incr tree_loads
        }
        if {[is_tree_cell $inst] || [string match ICG* [[$inst getMaster] getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    if {$loads == 0 || $tree_loads < $loads} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
}
puts "Clock tree: trunk rule on $trunk_nets nets"

# =============================================================================
# Timing repair on the built tree
# =============================================================================

# The port delays count from the mean arrival at the registers, which the
# SDC finds once the tree is marked as built.
set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_design_with_test_controls 0
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage clock_tree
estimate_parasitics -placement
report_stage_summary cts_func
