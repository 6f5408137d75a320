# =============================================================================
# pins.tcl : ports on the west and east edges
# =============================================================================

proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

set die_height [microns [[[ord::get_db_block] getDieArea] yMax]]
set middle     [expr {$die_height / 2.0}]

# core_clk enters at the middle of the west edge, where the trunk starts.
set_io_pin_constraint -pin_names {core_clk} \
    -region [format "left:%.3f-%.3f" [expr {$middle - 1.0}] [expr {$middle + 1.0}]]
set_io_pin_constraint -pin_names [port_names [lsearch -all -inline -not $west_ports core_clk]] -region left:*
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:*

place_pins -hor_layers $pin_layers -ver_layers M5 -corner_avoidance 1.0
