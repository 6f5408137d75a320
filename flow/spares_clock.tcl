# =============================================================================
# spares_clock.tcl : spare flops onto flops-only ungated clock leaves
# =============================================================================

# A leaf net qualifies when its buffer hangs on core_clk through buffers
# and inverters alone, and every load on it is a flop's clock pin. A spare
# flop on a gated leaf, or beside a clock gate or SRAM, would be clocked
# early, and a fix that used it would need the tree rebalanced.
proc ungated_core_clock {inst} {
    while 1 {
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return 0
        }
        foreach terminal [$net getBTerms] {
            return [expr {[$terminal getName] eq "core_clk"}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
    }
}

proc clocks_flops_alone {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {![regexp {^(DFF|SDF)} [$master getName]] || [[$iterm getMTerm] getName] ne "CLK"} {
            return 0
        }
    }
    return 1
}

set flop_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![ungated_core_clock $inst] || ![clocks_flops_alone $net]} continue
    lassign [$inst getLocation] x y
    dict set flop_leaves [$net getName] [list $net $x $y]
}
if {![dict size $flop_leaves]} {
    error "spare flops: no core_clk leaf net clocks flops alone"
}

# -----------------------------------------------------------------------------
# Moves
# -----------------------------------------------------------------------------

set spare_flops {}
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend spare_flops $inst
    }
}

set moved 0
foreach inst $spare_flops {
    set clock_pin [$inst findITerm CLK]
    set net [$clock_pin getNet]
    if {$net ne "NULL" && [dict exists $flop_leaves [$net getName]]} continue

    lassign [$clock_pin getAvgXY] found x y
    set best {}
    set best_distance 1e30
    dict for {name leaf} $flop_leaves {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $leaf_net
        }
    }
    set from [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "Spares: %s/CLK from %s to %s, leaf buffer %.1f um away" \
              [$inst getName] $from [$best getName] [microns $best_distance]]
}

# -----------------------------------------------------------------------------
# Protection
# -----------------------------------------------------------------------------

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}
puts "Spares: [llength $spare_flops] spare flops, $moved moved to flops-only core_clk leaves,\
      [dict size $flop_leaves] such leaves, all spare flops now dont_touch"
