# =============================================================================
# pdn.tcl : power grid from the rails to the bump landings
# =============================================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Supply nets
# -----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =============================================================================
# Rails, mesh and M7
# =============================================================================

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

lassign $m5_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m6_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $m7_strap width spacing pitch offset
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# -----------------------------------------------------------------------------
# Macro grid
# -----------------------------------------------------------------------------

# The turned macros' M4 supply pins run east-west across the M6 straps
# and are tied to them.
define_pdn_grid -name macros -macro -cells [list $two_port_master $single_port_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M6}

pdngen

# -----------------------------------------------------------------------------
# Macro pin edges
# -----------------------------------------------------------------------------

# An M6 strap can cross a macro just inside its pin edge, and the
# stack that ties it to the macro's M4 strips there leaves the pins' own V4
# vias no room. Stacks within the keep-out of the pin edge are removed; each
# macro keeps its other stacks.
set keepout [dbu $macro_pin_keepout]
set removed 0
foreach inst [block_instances] {
    set box [$inst getBBox]
    set north [expr {[$inst getOrient] eq "R90"}]
    foreach net {VDD VSS} {
        foreach special [[$block findNet $net] getSWires] {
            foreach wire [$special getWires] {
                if {[$wire xMin] < [$box xMin] || [$wire xMax] > [$box xMax]} continue
                if {[$wire dy] > [dbu 1.0]} continue
                if {$north} {
                    set gap [expr {[$wire yMin] - [$box yMin]}]
                } else {
                    set gap [expr {[$box yMax] - [$wire yMax]}]
                }
                if {$gap < 0 || $gap >= $keepout} continue
                if {[$wire isVia]} {
                    set via [$wire getTechVia]
                    if {$via eq "NULL"} {
                        set via [$wire getBlockVia]
                    }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$wire getTechLayer] getName]
                }
                if {$layer in {M4 M5}} {
                    odb::dbSBox_destroy $wire
                    incr removed
                }
            }
        }
    }
}
puts "Macro grid: $removed shapes removed at the pin edges"

# =============================================================================
# M8 straps and bump landings
# =============================================================================

# pdngen lays each strap over the whole core, but the share of M8 that VSS
# takes changes along the strip, and M9 is needed only under the bumps. Both
# are drawn here, then tied to M7 by a second pass over the wires in place.
foreach net {VDD VSS} {
    set swire($net) [lindex [[$block findNet $net] getSWires] 0]
}

proc draw {net layer x0 y0 x1 y1} {
    odb::dbSBox_create $::swire($net) [[ord::get_db_tech] findLayer $layer] \
        [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1] STRIPE
}

# -----------------------------------------------------------------------------
# Bumps
# -----------------------------------------------------------------------------

# Bumps whose whole pad lies over the die, VDD where i + j is even. A pad
# across the die's edge would also land on the neighbour's grid, whose
# split the chip decides, so such a bump feeds nothing here. Below a die
# height of 83 um this leaves the row at y = 25 um alone; at 421.2 x 70.2
# um it selects the same eight bumps as the bump centres inside the die.
set die_x1 [microns [[$block getDieArea] xMax]]
set die_y1 [microns [[$block getDieArea] yMax]]
set pad_half [expr {$bump_landing / 2.0}]
set bumps {}
for {set j 0} {$bump_offset + $j * $bump_pitch + $pad_half <= $die_y1} {incr j} {
    for {set i 0} {$bump_offset + $i * $bump_pitch + $pad_half <= $die_x1} {incr i} {
        set x [expr {$bump_offset + $i * $bump_pitch}]
        set y [expr {$bump_offset + $j * $bump_pitch}]
        if {$x - $pad_half < 0.0 || $y - $pad_half < 0.0} continue
        set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
        lappend bumps [list $net $x $y]
    }
}
puts "Bumps: [llength $bumps] under the die, [join $bumps {, }]"

proc bump_columns {net} {
    set columns {}
    foreach bump $::bumps {
        if {[lindex $bump 0] eq $net} {
            lappend columns [lindex $bump 1]
        }
    }
    return [lsort -real -unique $columns]
}

# -----------------------------------------------------------------------------
# M8
# -----------------------------------------------------------------------------

# At each end of the strip one rail's outermost bump lies further in and
# feeds the end from one side only. From that bump to the end, that rail
# takes the larger share of the M8 straps; elsewhere the rails share evenly.
set west_vdd [expr {[lindex [bump_columns VDD] 0] - $core_x0}]
set west_vss [expr {[lindex [bump_columns VSS] 0] - $core_x0}]
set east_vdd [expr {$core_x1 - [lindex [bump_columns VDD] end]}]
set east_vss [expr {$core_x1 - [lindex [bump_columns VSS] end]}]

if {$west_vss > $west_vdd} {
    set west_segment [list $core_x0 [expr {$core_x0 + $west_vss}] $m8_end_share]
} else {
    set west_segment [list $core_x0 [expr {$core_x0 + $west_vdd}] [expr {1.0 - $m8_end_share}]]
}
if {$east_vss > $east_vdd} {
    set east_segment [list [expr {$core_x1 - $east_vss}] $core_x1 $m8_end_share]
} else {
    set east_segment [list [expr {$core_x1 - $east_vdd}] $core_x1 [expr {1.0 - $m8_end_share}]]
}
set segments [list $west_segment \
    [list [lindex $west_segment 1] [lindex $east_segment 0] 0.5] $east_segment]
foreach segment $segments {
    puts [format "M8 segment %7.2f to %7.2f um: VSS share %.2f" {*}$segment]
}

set strap_pitch [expr {$m8_strap_width + $m8_strap_space}]
set strap_count [expr {int(($core_y1 - $core_y0 + $m8_strap_space) / $strap_pitch)}]
set first_y     [expr {$core_y0 + ($core_y1 - $core_y0 - $strap_count * $strap_pitch + $m8_strap_space) / 2.0}]

# Strap i of a segment is VSS when the running count of VSS straps at the
# segment's share steps up there, which spreads each rail over the height.
proc strap_net {index vss_share} {
    set before [expr {int(floor($index * $vss_share + 0.5))}]
    set after  [expr {int(floor(($index + 1) * $vss_share + 0.5))}]
    return [expr {$after > $before ? "VSS" : "VDD"}]
}

# Where a strap changes net at a segment end, the two pieces stand 1 um
# apart, as the kit's spacing rule for long M8 edges asks.
set gap_half 0.5
for {set index 0} {$index < $strap_count} {incr index} {
    set pieces {}
    foreach segment $segments {
        lassign $segment x0 x1 share
        set net [strap_net $index $share]
        if {[llength $pieces] && [lindex $pieces end 0] eq $net} {
            lset pieces end 2 $x1
        } else {
            lappend pieces [list $net $x0 $x1]
        }
    }
    set y    [expr {$first_y + $index * $strap_pitch}]
    set last [expr {[llength $pieces] - 1}]
    for {set position 0} {$position <= $last} {incr position} {
        lassign [lindex $pieces $position] net x0 x1
        if {$position > 0}     { set x0 [expr {$x0 + $gap_half}] }
        if {$position < $last} { set x1 [expr {$x1 - $gap_half}] }
        draw $net M8 $x0 $y $x1 [expr {$y + $m8_strap_width}]
    }
}

# -----------------------------------------------------------------------------
# M9 landings and supply pins
# -----------------------------------------------------------------------------

# Each bump lands on a group of M9 straps centred under it, across the core.
# The kit caps M9 at 2 um wide with 1 um between long edges. The block's
# supply pins lie on these straps under the bumps.
lassign $m9_strap width spacing
set landing_straps [expr {int(($bump_landing + $spacing) / ($width + $spacing))}]
set landing_width  [expr {$landing_straps * ($width + $spacing) - $spacing}]
set m9 [[ord::get_db_tech] findLayer M9]
foreach net {VDD VSS} {
    set terminal($net) [odb::dbBTerm_create [$block findNet $net] $net]
    $terminal($net) setIoType INOUT
    $terminal($net) setSigType [[$block findNet $net] getSigType]
    $terminal($net) setSpecial
}
foreach bump $bumps {
    lassign $bump net x y
    set left [expr {$x - $landing_width / 2.0}]
    set pin_y0 [expr {$y - $landing_width / 2.0}]
    set pin_y1 [expr {$y + $landing_width / 2.0}]
    for {set k 0} {$k < $landing_straps} {incr k} {
        set x0 [expr {max($left + $k * ($width + $spacing), $core_x0)}]
        set x1 [expr {min($left + $k * ($width + $spacing) + $width, $core_x1)}]
        if {$x1 - $x0 < $width / 2.0} continue
        draw $net M9 $x0 $core_y0 $x1 $core_y1

        # A pin on each strap, over the square under the bump, so that
        # every pin lies on metal.
        set pin [odb::dbBPin_create $terminal($net)]
        odb::dbBox_create $pin $m9 [dbu $x0] [dbu $pin_y0] [dbu $x1] [dbu $pin_y1]
        $pin setPlacementStatus FIRM
    }
}

# -----------------------------------------------------------------------------
# Vias to the upper straps
# -----------------------------------------------------------------------------

pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name upper -existing
add_pdn_connect -grid upper -layers {M7 M8}
add_pdn_connect -grid upper -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
pdngen
