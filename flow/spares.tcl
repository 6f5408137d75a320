# =============================================================================
# spares.tcl : spare cell groups on a grid over the core
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir floorplan.odb]

set block      [ord::get_db_block]
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_dbu    [dbu $row_height]

# -----------------------------------------------------------------------------
# Free sites by row
# -----------------------------------------------------------------------------

# Row pieces at one height share a line; a line keeps the orientation of
# its rows and the site spans that no placed cell, macro or halo covers.
set line_orient [dict create]
set line_spans  [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set line_orient [$box yMin] [$row getOrient]
    dict lappend line_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc cut_spans {spans x0 x1} {
    set kept {}
    foreach span $spans {
        lassign $span a b
        if {$x1 <= $a || $x0 >= $b} {
            lappend kept $span
            continue
        }
        if {$a < $x0} {
            lappend kept [list $a $x0]
        }
        if {$x1 < $b} {
            lappend kept [list $x1 $b]
        }
    }
    return $kept
}

proc block_area {x0 y0 x1 y1} {
    foreach y [dict keys $::line_spans] {
        if {$y + $::row_dbu <= $y0 || $y >= $y1} continue
        dict set ::line_spans $y [cut_spans [dict get $::line_spans $y] $x0 $x1]
    }
}

set halo [dbu $macro_halo]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        block_area [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                   [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
    } else {
        block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

foreach y [dict keys $line_spans] {
    dict set line_spans $y [lsort -integer -index 0 [dict get $line_spans $y]]
}

# -----------------------------------------------------------------------------
# Cells of a group
# -----------------------------------------------------------------------------

set group_cells [list $spare_tie_master]
dict for {master_name count} $spare_cells {
    lappend group_cells {*}[lrepeat $count $master_name]
}

set group_width 0
foreach master_name $group_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare master $master_name not in the libraries"
    }
    incr group_width [$master getWidth]
}

# Cells go into row chunks of about equal width, in the order above.
set cell_rows   [dict get $spare_groups cell_rows]
set chunk_width [expr {double($group_width) / $cell_rows}]
set chunks {}
set chunk {}
set width 0
foreach master_name $group_cells {
    lappend chunk $master_name
    incr width [[[ord::get_db] findMaster $master_name] getWidth]
    if {$width >= $chunk_width * ([llength $chunks] + 1) && [llength $chunks] < $cell_rows - 1} {
        lappend chunks $chunk
        set chunk {}
    }
}
lappend chunks $chunk

# -----------------------------------------------------------------------------
# Placing a chunk on a line
# -----------------------------------------------------------------------------

# First free site at or after x for a cell of this width. A span cut by a
# macro's halo can start off the site grid, so starts are rounded up to it.
proc fit {spans x width} {
    set origin [[$::block getCoreArea] xMin]
    foreach span $spans {
        lassign $span a b
        set start [expr {max($a, $x)}]
        set start [expr {$origin + ($start - $origin + $::site_width - 1) / $::site_width * $::site_width}]
        if {$start + $width <= $b} {
            return $start
        }
    }
    return -1
}

# Cells in a run from the site nearest the centre, trying starts further
# out until the run is no more than a tap and two sites longer than its
# cells.
proc place_chunk {y masters centre reach} {
    set widths {}
    foreach master_name $masters {
        lappend widths [[[ord::get_db] findMaster $master_name] getWidth]
    }
    set total  [tcl::mathop::+ {*}$widths]
    set spans  [dict get $::line_spans $y]
    set first  [expr {round(($centre - $total / 2.0) / $::site_width) * $::site_width}]
    set steps  [expr {$reach / $::site_width}]
    set slack  [expr {4 * $::site_width}]
    for {set step 0} {$step <= 2 * $steps} {incr step} {
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1) * $::site_width}]
        set start  [expr {$first + $offset}]
        set cursor $start
        set places {}
        foreach width $widths {
            set x [fit $spans $cursor $width]
            if {$x < 0} break
            lappend places $x
            set cursor [expr {$x + $width}]
        }
        if {[llength $places] != [llength $widths]} continue
        if {[lindex $places 0] != $start || $cursor - $start > $total + $slack} continue
        foreach x $places width $widths {
            dict set ::line_spans $y [cut_spans [dict get $::line_spans $y] $x [expr {$x + $width}]]
        }
        return $places
    }
    return {}
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set core_clock [[$block findBTerm core_clk] getNet]
set grid_rows    [dict get $spare_groups rows]
set grid_columns [dict get $spare_groups columns]
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set reach   [dbu [dict get $spare_groups reach_um]]
set lines   [lsort -integer [dict keys $line_spans]]

set report_dir [file join $flow_dir reports]
file mkdir $report_dir
set report [open [file join $report_dir spares.rpt] w]
puts $report [format "%-6s %-18s %-28s %10s %10s %s" group cell master x_um y_um orient]

set groups {}
set spare_count 0
set spare_area  0.0
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set grid_column 0} {$grid_column < $grid_columns} {incr grid_column} {
        set group [format %02d [expr {$grid_row * $grid_columns + $grid_column}]]
        set centre_x [expr {[$core xMin] + ($grid_column + 0.5) * $pitch_x}]
        set centre_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]

        # Lines nearest the grid point first; a line that cannot take a
        # chunk within reach, as beside a macro, passes it to the next.
        set by_distance {}
        foreach y $lines {
            lappend by_distance [list [expr {abs($y + $row_dbu / 2.0 - $centre_y)}] $y]
        }
        set candidates {}
        foreach item [lsort -real -index 0 $by_distance] {
            lappend candidates [lindex $item 1]
        }

        set placed {}
        foreach chunk $chunks {
            set done 0
            while {[llength $candidates]} {
                set candidates [lassign $candidates y]
                set places [place_chunk $y $chunk $centre_x $reach]
                if {[llength $places]} {
                    foreach master_name $chunk x $places {
                        lappend placed [list $master_name $x $y]
                    }
                    set done 1
                    break
                }
            }
            if {!$done} {
                error "spare group $group: no room near [microns $centre_x] [microns $centre_y] um"
            }
        }

        set tie_net [odb::dbNet_create $block "${spare_prefix}_${group}_low"]
        $tie_net setSigType SIGNAL
        set index 0
        set members {}
        foreach item $placed {
            lassign $item master_name x y
            if {$master_name eq $spare_tie_master} {
                set name "${spare_prefix}_${group}_tie"
            } else {
                set name [format "%s_%s_%02d" $spare_prefix $group $index]
                incr index
            }
            set master [[ord::get_db] findMaster $master_name]
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [dict get $line_orient $y]
            $inst setLocation $x $y
            # FIRM is the database's word for DEF's FIXED.
            $inst setPlacementStatus FIRM
            lappend members $inst
            set spare_area [expr {$spare_area + [microns [$master getWidth]] * $row_height}]
            incr spare_count

            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {$master_name eq $spare_tie_master} {
                        $iterm connect $tie_net
                    }
                    continue
                }
                if {[$mterm getSigType] eq "CLOCK"} {
                    $iterm connect $core_clock
                } else {
                    $iterm connect $tie_net
                }
            }
            puts $report [format "%-6s %-18s %-28s %10.3f %10.3f %s" $group $name $master_name \
                              [microns $x] [microns $y] [dict get $line_orient $y]]
        }
        $tie_net setDoNotTouch 1
        lappend groups [list $group [microns $centre_x] [microns $centre_y] $members]
    }
}
close $report

# Gates and ties are protected now. The flops stay free until the clock
# tree is built: the tree builder reconnects every sink's clock pin and
# stops on a protected flop.
set flop_count 0
foreach item $groups {
    foreach inst [lindex $item 3] {
        if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
            incr flop_count
            continue
        }
        $inst setDoNotTouch 1
    }
}

global_connect

# -----------------------------------------------------------------------------
# Legal sites
# -----------------------------------------------------------------------------

# check_placement would fail every still unplaced cell here, so each spare
# is checked on its own against rows, sites and every other placed cell.
set faults 0
set placed_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
    lappend placed_boxes [list $inst [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
foreach item $groups {
    foreach inst [lindex $item 3] {
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        set on_row 0
        foreach row [$block getRows] {
            set row_box [$row getBBox]
            if {[$row_box yMin] == $y0 && [$row_box xMin] <= $x0 && $x1 <= [$row_box xMax]
                && ($x0 - [$row_box xMin]) % $site_width == 0 && [$row getOrient] eq [$inst getOrient]} {
                set on_row 1
            }
        }
        if {!$on_row} {
            puts "Spares: [$inst getName] off the rows or sites"
            incr faults
        }
        foreach other $placed_boxes {
            lassign $other other_inst a0 b0 a1 b1
            if {$x1 <= $a0 || $x0 >= $a1 || $y1 <= $b0 || $y0 >= $b1 || $other_inst eq $inst} continue
            puts "Spares: [$inst getName] overlaps [plain_name $other_inst]"
            incr faults
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Spares: [$inst getName]/[[$iterm getMTerm] getName] without supply"
                incr faults
            }
        }
    }
}
if {$faults} {
    error "spare cells: $faults placement faults"
}

set channel [open [file join $report_dir spares_groups.rpt] w]
puts $channel [format "%-6s %10s %10s %8s %8s %8s %8s %6s" group grid_x_um grid_y_um x0_um y0_um x1_um y1_um cells]
foreach item $groups {
    lassign $item group centre_x centre_y members
    set xs {}
    set ys {}
    foreach inst $members {
        set box [$inst getBBox]
        lappend xs [microns [$box xMin]] [microns [$box xMax]]
        lappend ys [microns [$box yMin]] [microns [$box yMax]]
    }
    puts $channel [format "%-6s %10.3f %10.3f %8.3f %8.3f %8.3f %8.3f %6d" $group $centre_x $centre_y \
                       [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                       [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $members]]
}
close $channel

puts [format "Spares: %d groups, %d cells (%d flops, %d ties), %.1f um2, every cell on a legal site" \
          [llength $groups] $spare_count $flop_count [llength $groups] $spare_area]

save_stage spares

# -----------------------------------------------------------------------------
# Protection in the saved database
# -----------------------------------------------------------------------------

# The session's database is dropped and the saved one read back, as the
# next stage reads it.
ord::clear
read_db [file join $flow_dir spares.odb]
set unprotected 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ${spare_prefix}_* [$inst getName]]} continue
    set wanted [expr {[[$inst getMaster] findMTerm CLK] eq "NULL"}]
    if {[$inst isDoNotTouch] != $wanted || [$inst getPlacementStatus] ne "FIRM"} {
        puts "Spares: [$inst getName] saved with dont_touch [$inst isDoNotTouch], [$inst getPlacementStatus]"
        incr unprotected
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match ${spare_prefix}_*_low [$net getName]] && ![$net isDoNotTouch]} {
        puts "Spares: net [$net getName] saved without dont_touch"
        incr unprotected
    }
}
if {$unprotected} {
    error "spare cells: $unprotected saved without their protection or place"
}
puts "Spares: dont_touch and FIXED read back from spares.odb"
