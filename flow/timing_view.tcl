# =============================================================================
# timing_view.tcl : Liberty model of the block at one corner
#
# Each corner is written in a session of its own with only that corner's
# Liberty loaded: with several corners loaded, the fast model would carry the
# slow corner's clock-to-output delays and hide hold misses at the top.
# =============================================================================

source [file join [file dirname [info script]] setup.tcl]

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

read_db [file join $flow_dir final $top.odb]
set ::clock_tree_built 1

# The views are timed from a copy of the constraints without the input
# driving cells, which would otherwise be counted into every arc.
read_sdc [file join $view_dir constraints func.sdc]
source $rc_script
# ASAP7 has one set of extraction rules, so a corner without a SPEF of its
# own (typical) reads the one that VIEW_SPEF names.
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
    read_spef $::env(VIEW_SPEF)
} else {
    read_spef [file join $flow_dir final ${top}_$corner.spef]
}

write_timing_model -library_name ${top}_$corner -cell_name $top \
    [file join $view_dir ${top}_$corner.lib]
