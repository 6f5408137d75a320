# =============================================================================
# eco_layout.tcl : POISON_COUNT cones into the routed release database
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db $::env(ECO_START)
set block [ord::get_db_block]
set_thread_count $route_threads

set report_dir [file join $flow_dir reports]
file mkdir $report_dir

proc save_step {name} {
    write_db [file join $::flow_dir $name.odb]
    write_def [file join $::flow_dir $name.def]
}

# Names in the patch are plain; the database escapes the brackets of
# flattened Verilog names.
proc database_name {name} {
    return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_instance {name} {
    set inst [$::block findInst [database_name $name]]
    if {$inst eq "NULL"} {
        error "ECO: no instance $name in the release database"
    }
    return $inst
}

proc is_register {master} {
    return [regexp {^(SDF|DFF|DLL)} [$master getName]]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list $x $y]
}

remove_fillers

# Cells of the release, which keep their places
set release_cells [dict create]
foreach inst [$block getInsts] {
    dict set release_cells [$inst getName] 1
}

global_route -start_incremental

# Each net whose pins change is routed again.
set touched [dict create]
proc touch {net} {
    if {$net ne "NULL" && ![$net isSpecial]} {
        dict set ::touched [$net getName] $net
    }
}

# =============================================================================
# Cone transfer
# =============================================================================

set channel [open $::env(ECO_CONES)]
set patch_lines [split [read -nonewline $channel] \n]
close $channel

# New nets of the patch
set new_nets [dict create]
proc new_net {name} {
    if {![dict exists $::new_nets $name]} {
        dict set ::new_nets $name [odb::dbNet_create $::block $name]
    }
    return [dict get $::new_nets $name]
}

# A port is read after its input buffer, so the port keeps one load.
proc port_net {name} {
    set net [[$::block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [[$buffer findITerm Y] getNet]
        }
    }
    return $net
}

proc reference_net {reference} {
    set colon [string first : $reference]
    set kind  [string range $reference 0 [expr {$colon - 1}]]
    set rest  [string range $reference [expr {$colon + 1}] end]
    switch $kind {
        new  { return [new_net $rest] }
        port { return [port_net $rest] }
        pin {
            set split [string last : $rest]
            set inst  [find_instance [string range $rest 0 [expr {$split - 1}]]]
            set iterm [$inst findITerm [string range $rest [expr {$split + 1}] end]]
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $::block "[$inst getName]_[[$iterm getMTerm] getName]"]
            }
            return [$iterm getNet]
        }
    }
    error "ECO: reference $reference of unknown kind"
}

proc scan_twin {master} {
    regexp {^(\w+?)(_ASAP7_\w+)$} $master -> base flavour
    if {![dict exists $::scan_twins $base]} {
        error "ECO: register master $master has no scan twin"
    }
    return [dict get $::scan_twins $base]$flavour
}

set new_cells {}
set new_registers {}
set sinks {}
foreach line $patch_lines {
    set fields [split $line \t]
    switch [lindex $fields 0] {
        register {
            set master [[ord::get_db] findMaster [scan_twin [lindex $fields 2]]]
            set inst [odb::dbInst_create $block $master [database_name [lindex $fields 1]]]
            lappend new_registers $inst
            lappend new_cells $inst
        }
        cell {
            set master [[ord::get_db] findMaster [lindex $fields 2]]
            set inst [odb::dbInst_create $block $master [lindex $fields 1]]
            lappend new_cells $inst
        }
        output - input {
            lassign $fields kind name pin reference
            set inst [find_instance $name]
            set net [expr {$kind eq "output" ? [new_net $reference] : [reference_net $reference]}]
            [$inst findITerm $pin] connect $net
            touch $net
        }
        sink {
            lappend sinks [lrange $fields 1 end]
        }
        default {
            error "ECO: cannot read the patch line: $line"
        }
    }
}

# Each changed register's data input moves to its new cone. The old cone
# is kept until every sink has moved, then swept.
set old_nets {}
set changed 0
foreach sink $sinks {
    lassign $sink name pin reference
    set iterm [[find_instance $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend old_nets $old
        $iterm disconnect
        incr changed
    }
    set net [reference_net $reference]
    $iterm connect $net
    touch $net
}
puts "ECO: [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] gates added, $changed registers moved to new cones"

# -----------------------------------------------------------------------------
# Gates left without load
# -----------------------------------------------------------------------------

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return 1
}

set removed {}
set pending {}
foreach net $old_nets {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lappend pending [[$driver getInst] getName]
    }
}
while {[llength $pending]} {
    set inst [$block findInst [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$inst eq "NULL"} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [is_register $master] || [string match ICG* [$master getName]]} continue
    if {![drives_nothing $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            dict unset touched [$net getName]
            odb::dbNet_destroy $net
            continue
        }
        touch $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend pending [[$driver getInst] getName]
        }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
}
set channel [open [file join $report_dir eco_removed.txt] w]
puts $channel [join [lsort $removed] \n]
close $channel
puts "ECO: [llength $removed] gates removed without load"

save_step eco_transfer

# =============================================================================
# Placement near the fan-in
# =============================================================================

# A new register starts at the middle of its own unit's registers, so the
# event register stays at the egress packer and the counter at the control
# registers. Each new gate then moves, a few times over, to the mean place
# of the cells on its nets. Nets with many pins (reset, enables) pull
# nothing.
set anchor_pins 24

proc unit_of {name} {
    return [lindex [split [string map {\\ {}} $name] .] 0]
}

set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}

set unit_sums [dict create]
foreach inst [$block getInsts] {
    if {![is_register [$inst getMaster]] || [dict exists $is_new [$inst getName]]} continue
    lassign [location $inst] x y
    set unit [unit_of [$inst getName]]
    if {![dict exists $unit_sums $unit]} {
        dict set unit_sums $unit {0 0 0}
    }
    lassign [dict get $unit_sums $unit] sum_x sum_y count
    dict set unit_sums $unit [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
}

set place [dict create]
foreach inst $new_registers {
    lassign [dict get $unit_sums [unit_of [$inst getName]]] sum_x sum_y count
    dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set new_gates [lrange $new_cells [llength $new_registers] end]
set die [$block getDieArea]
foreach inst $new_gates {
    dict set place [$inst getName] [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
}

proc neighbour_place {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $::anchor_pins} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst} continue
            set name [$neighbour getName]
            if {[dict exists $::place $name]} {
                lassign [dict get $::place $name] x y
            } else {
                lassign [location $neighbour] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
        foreach terminal [$net getBTerms] {
            lassign [$terminal getFirstPinLocation] found x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return [dict get $::place [$inst getName]]
    }
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

for {set pass 0} {$pass < 40} {incr pass} {
    foreach inst $new_gates {
        dict set place [$inst getName] [neighbour_place $inst]
    }
}
foreach inst $new_cells {
    lassign [dict get $place [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Only the new cells move to legal sites.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# =============================================================================
# Clock and scan enable of the new registers
# =============================================================================

# A leaf net qualifies when the buffers above it lead to the core_clk port
# with no clock gate and no apb_clk on the way.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach terminal [$net getBTerms] {
            return [$terminal getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return gated
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# Only a leaf that clocks flops alone is balanced to the flops' insertion
# delay. A leaf that also drives clock gates or further tree buffers is
# clocked earlier, to make up for the branches below it.
proc clocks_flops_only {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {[clock_source $net] ne "core_clk" || ![clocks_flops_only $net]} continue
    lappend leaves [list $inst $net]
}
puts "ECO: [llength $leaves] ungated core_clk leaf nets that clock flops alone"

# Each leaf takes a few new registers at most, nearest first.
set registers_per_leaf 8
set leaf_load [dict create]
foreach inst $new_registers {
    lassign [location $inst] x y
    set best {}
    set best_distance 1e30
    foreach leaf $leaves {
        lassign $leaf buffer net
        if {[dict exists $leaf_load [$net getName]] && [dict get $leaf_load [$net getName]] >= $registers_per_leaf} continue
        lassign [location $buffer] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $net
        }
    }
    [$inst findITerm CLK] connect $best
    dict incr leaf_load [$best getName]
    touch $best
}
dict for {name count} $leaf_load {
    puts "ECO: clock leaf $name takes $count new registers"
}

# Scan enable from the nearest scan flop of the release
set scan_flops {}
foreach other [$block getInsts] {
    if {[string match SDFH* [[$other getMaster] getName]] && ![dict exists $is_new [$other getName]]} {
        lappend scan_flops $other
    }
}
foreach inst $new_registers {
    lassign [location $inst] x y
    set best {}
    set best_distance 1e30
    foreach other $scan_flops {
        lassign [location $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [[$other findITerm SE] getNet]
        }
    }
    [$inst findITerm SE] connect $best
    touch $best
}

# =============================================================================
# Scan chains
# =============================================================================

# Each chain is traced back from its scan_out port through buffers and the
# lockup latch to its scan_in port. The new registers join the chain ends:
# registers of the east end join the chain whose last flop is nearest, the
# others the shortest chains, so the chains stay balanced. They go in on
# the hop from the last flop to the port, before the cell of that hop
# nearest to them, since the hop already crosses the strip to the west
# edge.
proc single_input {inst} {
    foreach pin {A D SI} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    error "ECO: no input on [$inst getName] of a scan chain"
}

proc pin_place {kind pin} {
    if {$kind eq "port"} {
        lassign [$pin getFirstPinLocation] found x y
        return [list $x $y]
    }
    return [location [$pin getInst]]
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set terminal [$block findBTerm "scan_out\[$chain\]"]
    set hop [list [list port $terminal]]
    set net [$terminal getNet]
    set flops 0
    set last {}
    set scan_only 1
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            if {$last eq ""} {
                set last $inst
            }
            incr flops
            set net [[$inst findITerm SI] getNet]
            continue
        }

        # A cell of the hop takes new registers in front of it only while
        # every net from it to the port drives nothing else: the last
        # flop's output buffers also feed the flop's functional loads.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            set scan_only 0
        }
        set input [single_input $inst]
        if {$last eq "" && $scan_only} {
            lappend hop [list cell $input]
        }
        set net [$input getNet]
    }
    if {[llength [$net getBTerms]] == 0 || [[lindex [$net getBTerms] 0] getName] ne "scan_in\[$chain\]"} {
        error "ECO: chain $chain does not lead back to scan_in\[$chain\]"
    }
    lappend chains [dict create flops $flops last $last hop $hop added {}]
}

proc shortest_chain {} {
    set best 0
    for {set chain 1} {$chain < $::scan_chains} {incr chain} {
        if {[dict get [lindex $::chains $chain] flops] < [dict get [lindex $::chains $best] flops]} {
            set best $chain
        }
    }
    return $best
}

proc nearest_chain_end {inst} {
    lassign [location $inst] x y
    set best 0
    set best_distance 1e30
    for {set chain 0} {$chain < $::scan_chains} {incr chain} {
        lassign [location [dict get [lindex $::chains $chain] last]] last_x last_y
        set distance [expr {abs($last_x - $x) + abs($last_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $chain
        }
    }
    return $best
}

set east_edge [expr {[$die xMax] - [dbu $east_zone_um]}]
foreach inst [lsort -command {apply {{a b} {expr {[lindex [location $b] 0] - [lindex [location $a] 0]}}}} $new_registers] {
    if {[lindex [location $inst] 0] >= $east_edge} {
        set chain [nearest_chain_end $inst]
    } else {
        set chain [shortest_chain]
    }
    set entry [lindex $chains $chain]
    dict lappend entry added $inst
    dict incr entry flops
    lset chains $chain $entry
}

# Each new register goes in before the cell of the hop nearest to it.
proc nearest_hop {hop inst} {
    lassign [location $inst] x y
    set best 0
    set best_distance 1e30
    for {set index 0} {$index < [llength $hop]} {incr index} {
        lassign [lindex $hop $index] kind pin
        lassign [pin_place $kind $pin] pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $index
        }
    }
    return $best
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set entry [lindex $chains $chain]
    set hop [dict get $entry hop]
    set added [dict get $entry added]
    set by_hop [dict create]
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [location $b] 0] - [lindex [location $a] 0]}}}} $added] {
        dict lappend by_hop [nearest_hop $hop $inst] $inst
    }
    dict for {index insts} $by_hop {
        lassign [lindex $hop $index] kind end_pin
        set previous [$end_pin getNet]
        $end_pin disconnect
        touch $previous
        foreach inst $insts {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            touch $previous
        }
        $end_pin connect $previous
        set place [expr {$kind eq "port" ? [$end_pin getName] : [[$end_pin getInst] getName]}]
        puts "ECO: chain $chain takes [llength $insts] new registers before $place"
    }
    puts "Scan chain $chain: [dict get $entry flops] flops ([llength $added] added)"
}

# Each new register is now a scan flop on the chains.
foreach inst $new_registers {
    if {[[$inst findITerm SI] getNet] eq "NULL"} {
        error "ECO: [$inst getName] is on no scan chain"
    }
}
global_connect
save_step eco_place

# =============================================================================
# Setup repair of the new logic
# =============================================================================

# The copied cones come with the synthesis's sizes, which assume short
# wires. They are sized and buffered here on placement estimates, with a
# margin for the routed wires, while every release cell is held as it is;
# the release flow's repair then follows on routed parasitics.
set eco_setup_margin 50

set ::clock_tree_built 1
read_constraints func
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# The repair legalizes what it adds, so the release cells are locked as
# well as held.
set held {}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $release_cells [$inst getName]]} continue
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin

# Cells that the repair added or resized move to legal sites, and their
# nets are routed again.
detailed_placement
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement
foreach inst [$block getInsts] {
    if {[dict exists $release_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        touch [$iterm getNet]
    }
}
save_step eco_repair

# =============================================================================
# Routing of the touched nets
# =============================================================================

dict for {name net} $touched {
    if {[$block findNet $name] ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [dict size $touched] nets to route again"
set channel [open [file join $report_dir eco_rerouted.txt] w]
puts $channel [join [lsort [dict keys $touched]] \n]
close $channel

global_route -end_incremental

set drc_report [file join $report_dir eco_route_drc.rpt]
detailed_route -output_drc $drc_report -verbose 1

filler_placement $fill_cells
global_connect
check_placement

# The timing repair of the release flow (eco.tcl) starts from fill.
save_stage fill

set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all {bbox = } [read $channel]]
    close $channel
}
puts "ECO: $markers router markers left"
if {$markers > 0} {
    exit 1
}
