# =============================================================================
# floorplan.tcl : outline, macros, pins, taps, grid and scan flops
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_verilog [file join $synth_dir synth.v]
link_design $top
read_constraints func

# =============================================================================
# Outline
# =============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps take about one tap width in every tap distance of each row.
set tap_width  [microns [[[ord::get_db] findMaster $tap_master] getWidth]]
set tap_share  [expr {$tap_width / $tap_distance}]
set final_area [expr {$cell_area * $placed_growth}]

if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
} else {
    # Core (6h - 2m)(h - 2m) = A, solved for the die height h.
    set core_need [expr {($final_area + $macro_area) / ($target_utilisation - $tap_share)}]
    set m $core_margin
    set a $aspect_ratio
    set b [expr {-2.0 * $m * ($a + 1.0)}]
    set c [expr {4.0 * $m * $m - $core_need}]
    set height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
    set rows [expr {int(ceil(($height - 2.0 * $m) / $row_height))}]
    set die_height [expr {$rows * $row_height + 2.0 * $m}]
    set die_width  [expr {$aspect_ratio * $die_height}]
}

puts [format "Outline: synthesized cells %.1f um2, expected placed %.1f um2, macros %.1f um2" \
          $cell_area $final_area $macro_area]
puts [format "Outline: die %.3f x %.3f um" $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
    -site $site

source $tracks_script
set_routing_layers -signal $signal_layers -clock $signal_layers

source [file join $flow_root flow macros.tcl]
source [file join $flow_root flow taps.tcl]
source [file join $flow_root flow pins.tcl]
source [file join $flow_root flow pdn.tcl]
source [file join $flow_root flow scan_swap.tcl]

# =============================================================================
# Save
# =============================================================================

report_design_area
save_stage floorplan
