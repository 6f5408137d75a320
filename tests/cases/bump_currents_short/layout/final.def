# =============================================================================
# final.def : units of the cut-down run
# =============================================================================
VERSION 5.8 ;
DESIGN fast_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 421200 70200 ) ;
END DESIGN
