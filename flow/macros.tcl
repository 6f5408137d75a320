# =============================================================================
# macros.tcl : SRAM placement by lane zone
# =============================================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Find the macros by name
# -----------------------------------------------------------------------------

set gap_table {}
set banks     [dict create]
set templates [dict create]
foreach inst [block_instances] {
    set name   [plain_name $inst]
    set master [[$inst getMaster] getName]
    if {[regexp {gen_lane\[(\d+)\]\.u_lane\.gen_bank\[(\d+)\]\.u_bank\.u_macro$} $name -> lane bank]} {
        if {$master ne $two_port_master} {
            error "$name is a $master, not a $two_port_master"
        }
        dict set banks $lane $bank $inst
    } elseif {[regexp {gen_lane\[(\d+)\]\.u_lane\.u_template_store\.u_macro$} $name -> lane]} {
        if {$master ne $single_port_master} {
            error "$name is a $master, not a $single_port_master"
        }
        dict set templates $lane $inst
    } elseif {[regexp {^u_gap_tracker\.u_gap_table\.u_macro$} $name]} {
        set gap_table $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}

set lanes [dict size $templates]
if {$lanes == 0 || $gap_table eq "" || [dict size $banks] != $lanes} {
    error "expected a gap table and, per lane, a template store and banks"
}

set lane_width [expr {($core_x1 - $core_x0 - $west_zone_um - $east_zone_um) / $lanes}]
set gap        [expr {2.0 * $macro_halo}]

proc lane_centre {lane} {
    expr {$::core_x0 + $::west_zone_um + ($lane + 0.5) * $::lane_width}
}

proc other_banks {lane} {
    set found {}
    foreach bank [lsort -integer [dict keys [dict get $::banks $lane]]] {
        if {$bank > 0} {
            lappend found [dict get $::banks $lane $bank]
        }
    }
    return $found
}

# =============================================================================
# Turned macros: long side east-west
# =============================================================================

proc span {inst}   { microns [[$inst getMaster] getHeight] }
proc height {inst} { microns [[$inst getMaster] getWidth] }

# Turned, the M4 pins lie along the macro's edge and are reached by V4
# vias from M5, so each pin must sit on an M5 track along the edge and on
# an M4 track across it. The macro moves west, and off its core edge
# towards the centre band, by less than a track until its first pin
# meets both.
proc track_grid {layer axis} {
    set grid [$::block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [microns [lindex $lines 0]] [microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}
lassign [track_grid M5 x] m5_origin m5_pitch
lassign [track_grid M4 y] m4_origin m4_pitch

proc first_pin {inst} {
    return [lindex [[lindex [[lindex [[$inst getMaster] getMTerms] 0] getMPins] 0] getGeometry] 0]
}

proc on_track {inst x orient} {
    set master [$inst getMaster]
    set pin [first_pin $inst]
    set along [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    if {$orient eq "R90"} {
        set along [expr {[microns [$master getHeight]] - $along}]
    }
    set track [expr {floor(($x + $along - $::m5_origin) / $::m5_pitch)}]
    return [expr {$::m5_origin + $track * $::m5_pitch - $along}]
}

# Distance from the macro's lower edge to the centre of its pin row.
proc pin_row {inst orient} {
    set pin [first_pin $inst]
    set across [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    if {$orient eq "R270"} {
        set across [expr {[height $inst] - $across}]
    }
    return $across
}

# North macros are R90 and south macros R270, so the pin edge of each
# faces the centre band.
proc place_north {inst x} {
    set y     [expr {$::core_y1 - [height $inst]}]
    set row   [pin_row $inst R90]
    set track [expr {floor(($y + $row - $::m4_origin) / $::m4_pitch)}]
    set y     [expr {$::m4_origin + $track * $::m4_pitch - $row}]
    place_macro -macro_name [$inst getName] -location [list [on_track $inst $x R90] $y] \
        -orientation R90 -exact
}

proc place_south {inst x} {
    set row   [pin_row $inst R270]
    set track [expr {ceil(($::core_y0 + $row - $::m4_origin) / $::m4_pitch)}]
    set y     [expr {$::m4_origin + $track * $::m4_pitch - $row}]
    place_macro -macro_name [$inst getName] -location [list [on_track $inst $x R270] $y] \
        -orientation R270 -exact
}

# Bank 0 sits on the north edge over the middle of the zone, with the
# template store west of it. The other banks sit side by side on the
# south edge, centred on the same x, so execute lies between all banks.
for {set lane 0} {$lane < $lanes} {incr lane} {
    set bank0    [dict get $banks $lane 0]
    set template [dict get $templates $lane]
    set bank0_x  [expr {[lane_centre $lane] - [span $bank0] / 2.0}]
    set template_x [expr {$bank0_x - $gap - [span $template]}]
    place_north $bank0 $bank0_x
    place_north $template $template_x
    if {$lane == 0} {
        set template0_x $template_x
    }

    set south_width [expr {-$gap}]
    foreach inst [other_banks $lane] {
        set south_width [expr {$south_width + $gap + [span $inst]}]
    }
    set x [expr {[lane_centre $lane] - $south_width / 2.0}]
    foreach inst [other_banks $lane] {
        place_south $inst $x
        set x [expr {$x + [span $inst] + $gap}]
    }
}

# The gap table abuts lane 0's template store, halo to halo, so no short
# row piece is left between them.
place_north $gap_table [expr {$template0_x - $gap - [span $gap_table]}]

# -----------------------------------------------------------------------------
# Fix in place
# -----------------------------------------------------------------------------

foreach inst [block_instances] {
    $inst setPlacementStatus FIRM
    puts [format "Macro %-55s %-5s at %8.3f %7.3f" [plain_name $inst] [$inst getOrient] \
              [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]]]
}
