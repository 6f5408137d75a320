# =============================================================================
# cell_kinds_unknown.def : a flop of no known origin
# =============================================================================

# A plain flop under a name that neither synthesis nor a layout step gives.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
COMPONENTS 5 ;
    - _000101_ INVx2_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - u_core.count\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2268 1080 ) FS ;
    - hold17 HB1xp67_ASAP7_75t_L + PLACED ( 3348 1080 ) FS ;
    - spare_flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
END COMPONENTS
END DESIGN
