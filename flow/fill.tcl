# =============================================================================
# fill.tcl : filler cells and supply connections
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir route.odb]

filler_placement $fill_cells
global_connect
check_placement

save_stage fill
