# =============================================================================
# cell_kinds_broken.def : a component without its master
# =============================================================================

# The second component has lost its master, so its line cannot be read.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cell_kinds_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
COMPONENTS 3 ;
    - _000101_ INVx2_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - _000102_ + PLACED ( 2268 1080 ) FS ;
    - hold17 HB1xp67_ASAP7_75t_L + PLACED ( 3348 1080 ) FS ;
END COMPONENTS
END DESIGN
