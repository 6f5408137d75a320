# =============================================================================
# taps.tcl : row cuts around the macros and well taps
# =============================================================================

# Rows within the halo go, which keeps cells off the macros' edges.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo \
    -row_min_width  $row_min_width
