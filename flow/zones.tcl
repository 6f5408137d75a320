# =============================================================================
# zones.tcl : unit zones along the strip as placement regions
# =============================================================================

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]

set lane_numbers {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\[(\d+)\]} [plain_name $inst] -> lane]} {
        lappend lane_numbers $lane
    }
}
set lanes [llength [lsort -unique $lane_numbers]]
set lane_width [expr {($core_x1 - $core_x0 - $west_zone_um - $east_zone_um) / $lanes}]

# Zone, west edge, east edge, unit patterns
set zones [list west $core_x0 [expr {$core_x0 + $west_zone_um}] $west_zone_units]
for {set lane 0} {$lane < $lanes} {incr lane} {
    set x [expr {$core_x0 + $west_zone_um + $lane * $lane_width}]
    lappend zones lane$lane $x [expr {$x + $lane_width}] [list "gen_lane\\\[$lane\\\].*"]
}
lappend zones east [expr {$core_x1 - $east_zone_um}] $core_x1 $east_zone_units

proc zone_of {name} {
    foreach {zone x0 x1 patterns} $::zones {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $zone
            }
        }
    }
    return {}
}

foreach {zone x0 x1 patterns} $zones {
    set region [odb::dbRegion_create $block zone_$zone]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x0] [$core yMin] [dbu $x1] [$core yMax]
    dict set groups $zone [odb::dbGroup_create $region zone_$zone]
    dict set counts $zone 0
    dict set areas $zone 0.0
}

# -----------------------------------------------------------------------------
# Members
# -----------------------------------------------------------------------------

# A region is closed to cells outside it, so every movable cell joins one.
# Named cells join by name; each cell that synthesis named by number joins
# the zone that most of the cells on its small nets have, pass by pass.
set zone_fanout 16
set movable {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
    lappend movable $inst
    set zone [zone_of [plain_name $inst]]
    if {$zone ne ""} {
        set zone_by_inst($inst) $zone
    }
}

for {set pass 1} {$pass <= 20} {incr pass} {
    array unset votes
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set iterms [$net getITerms]
        if {[llength $iterms] > $zone_fanout} continue
        set found {}
        set open {}
        foreach iterm $iterms {
            set inst [$iterm getInst]
            if {[info exists zone_by_inst($inst)]} {
                lappend found $zone_by_inst($inst)
            } else {
                lappend open $inst
            }
        }
        if {![llength $found] || ![llength $open]} continue
        foreach inst $open {
            foreach zone $found {
                dict incr votes($inst) $zone
            }
        }
    }
    if {![array size votes]} break
    foreach inst [array names votes] {
        set best {}
        set most 0
        dict for {zone count} $votes($inst) {
            if {$count > $most} {
                set best $zone
                set most $count
            }
        }
        set zone_by_inst($inst) $best
    }
}

set leftover 0
foreach inst $movable {
    if {![info exists zone_by_inst($inst)]} {
        set zone_by_inst($inst) lane[expr {$lanes / 2}]
        incr leftover
    }
    [dict get $groups $zone_by_inst($inst)] addInst $inst
    dict incr counts $zone_by_inst($inst)
    dict set areas $zone_by_inst($inst) [expr {[dict get $areas $zone_by_inst($inst)] + \
        [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
}

foreach {zone x0 x1 patterns} $zones {
    puts [format "Zone %-6s %7.2f to %7.2f um: %6d cells, %7.1f um2" $zone $x0 $x1 \
              [dict get $counts $zone] [dict get $areas $zone]]
}
puts "Zones: $leftover cells with no connected zone joined the middle lane"

# The zones shape the first placement only. Port, tree, repair and hold
# cells, which come later, go wherever they fit.
proc release_zones {} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach group [$region getGroups] {
            odb::dbGroup_destroy $group
        }
        odb::dbRegion_destroy $region
    }
}
