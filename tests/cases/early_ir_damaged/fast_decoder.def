# =============================================================================
# fast_decoder.def : outline of the placed design for the early IR report
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fast_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 421200 70200 ) ;
END DESIGN
