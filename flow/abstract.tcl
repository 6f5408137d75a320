# =============================================================================
# abstract.tcl : LEF abstract of the block
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir final $top.odb]
write_abstract_lef -bloat_occupied_layers [file join $::env(VIEW_DIR) $top.lef]
