# =============================================================================
# final.tcl : final database, netlist, parasitics and constraints
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

read_db [file join $flow_dir eco.odb]
set ::clock_tree_built 1
read_constraints func

set final_dir [file join $flow_dir final]
file mkdir $final_dir

# The DEF and database are written before extraction, which drops the
# router's patches.
write_db      [file join $final_dir $top.odb]
write_def     [file join $final_dir $top.def]
write_verilog [file join $final_dir $top.v]
write_sdc     [file join $final_dir $top.sdc]

# ASAP7 has one set of extraction rules, so every corner gets the same
# parasitics under its own name.
extract_parasitics -ext_model_file $rcx_rules
foreach corner $timing_corner_names {
    write_spef [file join $final_dir ${top}_$corner.spef]
}
foreach corner $timing_corner_names {
    read_spef -corner $corner [file join $final_dir ${top}_$corner.spef]
}

report_stage_summary final
