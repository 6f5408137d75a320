# =============================================================================
# scan_hold.tcl : hold repair of the shift paths
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir clock_tree.odb]

# With scan_en held at 1 the timer passes no edge through the clock gates,
# which would leave every gated register of the chains untimed here. The
# case analysis on scan_en is therefore lifted, so that both the scan and
# the functional inputs of each flop are timed on the tree.
set ::clock_tree_built 1
read_constraints shift
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The hold cells on the apb_clk to core_clk crossing serve shift alone.
# In func the crossing has only a maximum delay, and setup repair there
# would take them out again, so every cell added here is kept.
set block [ord::get_db_block]
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "Shift hold: $kept cells added and kept"
detailed_placement
check_placement

save_stage cts
estimate_parasitics -placement
report_stage_summary cts_shift
