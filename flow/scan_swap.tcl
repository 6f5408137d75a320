# =============================================================================
# scan_swap.tcl : every flop becomes its scan twin
# =============================================================================

# The kit's scan flops have two more pins than the plain ones, so each flop
# is rebuilt as a new instance under its own name rather than swapped.
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc scan_excluded {name} {
    foreach pattern $::scan_exclude_patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)(_ASAP7_\w+)$} [$master getName] -> base flavour]} continue
    if {![dict exists $scan_twins $base]} continue
    if {[scan_excluded [plain_name $inst]]} {
        incr kept
        continue
    }

    set twin [[ord::get_db] findMaster [dict get $scan_twins $base]$flavour]
    set name [$inst getName]
    set new  [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$new findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$new findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $new rename $name
    incr swapped
}

global_connect
puts "Scan: $swapped flops swapped, $kept reset synchronizer flops kept"
