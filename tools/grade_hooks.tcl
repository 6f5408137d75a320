# =============================================================================
# grade_hooks.tcl : repair commands of the grade with this router's options
# =============================================================================

# Repair goes on while 1% of the period costs under 30% more area, keeps
# the logic and pins as they are, and leaves the port buffers.
proc grade_repair_settings {} {
    set_opt_config -area_per_period 30 -keep_logic 1 -keep_port_buffers 1
}

# Setup repair by one kind of move: swap (threshold), size or buffer. The
# clock tree is never changed, and no cell gets a smaller size.
proc repair_setup_by {move margin} {
    set moves [dict create swap vt_swap size size buffer buffer]
    repair_timing -setup -sequence [dict get $moves $move] -setup_margin $margin -skip_last_gasp -skip_size_down
}

# A change that can be taken back with its wiring and parasitics
proc trial_begin {} {
    begin_trial
}

proc trial_keep {} {
    end_trial -keep
}

proc trial_undo {} {
    end_trial -undo
}
