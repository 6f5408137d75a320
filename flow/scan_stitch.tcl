# =============================================================================
# scan_stitch.tcl : scan chains by location after a first placement
# =============================================================================

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops and their clock domains
# -----------------------------------------------------------------------------

# The port that a clock pin hangs on, through buffers and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach terminal [$net getBTerms] {
            return [$terminal getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [microns $x] [microns $y]]
}

# Columns 10 um wide, taken west to east, up one column and down the next.
proc snake_order {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [location $inst] x y
        set column [expr {int($x / 10.0)}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_port [$inst findITerm CLK]] $inst
}
foreach domain [dict keys $domains] {
    if {$domain ni {core_clk apb_clk}} {
        error "scan flops on an unknown clock: $domain"
    }
}
set apb_flops  [dict get $domains apb_clk]
set core_flops [dict get $domains core_clk]
set total      [expr {[llength $apb_flops] + [llength $core_flops]}]

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

# Chain 0 starts with the APB-domain flops, which sit in the west zone,
# and the core flops follow in slices of the strip from west to east.
set by_x {}
foreach inst $core_flops {
    lappend by_x [list [lindex [location $inst] 0] $inst]
}
set core_by_x {}
foreach item [lsort -real -index 0 $by_x] {
    lappend core_by_x [lindex $item 1]
}

set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set share [expr {$total / $scan_chains + ($chain < $total % $scan_chains ? 1 : 0)}]
    if {$chain == 0} {
        set core_share [expr {$share - [llength $apb_flops]}]
    } else {
        set core_share $share
    }
    set slice [lrange $core_by_x $taken [expr {$taken + $core_share - 1}]]
    incr taken $core_share
    lappend chains [snake_order $slice]
}

# A chain must not end on a synchronizer's first stage, whose output
# would then reach a port untimed in the mode that shifts.
proc is_first_stage {inst} {
    foreach pattern $::synchronizer_first_stages {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

proc end_off_first_stage {order} {
    set last [expr {[llength $order] - 1}]
    for {set index $last} {$index >= 0 && [is_first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < $last} {
        set order [linsert [lreplace $order $index $index] end [lindex $order $index]]
    }
    return $order
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lset chains $chain [end_off_first_stage [lindex $chains $chain]]
}

# -----------------------------------------------------------------------------
# Wiring
# -----------------------------------------------------------------------------

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# The RTL ties the scan outputs low. The port moves onto the last flop's
# output, and the cells that drove it are removed once they drive nothing.
set old_drivers {}
proc drive_port {port net} {
    set terminal [$::block findBTerm $port]
    set old [$terminal getNet]
    $terminal disconnect
    $terminal connect $net
    set driver [$old getFirstOutput]
    if {$driver ne "NULL"} {
        lappend ::old_drivers [$driver getInst]
    }
}

proc drives_nothing {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return 1
}

proc remove_old_drivers {} {
    set pending [lsort -unique $::old_drivers]
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[$::block findInst [$inst getName]] eq "NULL" || ![drives_nothing $inst]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            $iterm disconnect
            if {[$iterm getIoType] eq "INPUT" && [$net getFirstOutput] ne "NULL"} {
                lappend pending [[$net getFirstOutput] getInst]
            }
            if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

set lockup_cell [[ord::get_db] findMaster $lockup_master]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    # The APB part ends on the lockup latch, whose D input loads the last
    # APB flop in every mode, so that flop must not be a first stage either.
    if {$chain == 0} {
        set order [concat [end_off_first_stage [snake_order $apb_flops]] $order]
    }
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set count 0
    foreach inst $order {
        # Where the APB flops meet the core_clk part of the chain, a latch
        # open while the APB clock is low holds the bit for half a cycle.
        if {$chain == 0 && $count == [llength $apb_flops]} {
            set last_apb [lindex $order [expr {$count - 1}]]
            set latch [odb::dbInst_create $block $lockup_cell scan_lockup_latch]
            [$latch findITerm CLK] connect [[$last_apb findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [output_net $latch Q]
            lassign [$last_apb getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        incr count
    }
    drive_port "scan_out\[$chain\]" $previous
    puts "Scan chain $chain: $count flops"
}
remove_old_drivers
global_connect

puts "Scan: $total flops in $scan_chains chains, [llength $apb_flops] on apb_clk"
