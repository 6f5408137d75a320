# =============================================================================
# pin_table_unparsed.def : pins with a shape cut short
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fast_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 421200 70200 ) ;
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 34764 ) N ;
    - egr_tvalid + NET egr_tvalid + DIRECTION OUTPUT + USE SIGNAL
        + LAYER M4 ( -42 -12 ) ( 42 )
        + PLACED ( 421158 28140 ) N ;
    - egr_tready + NET egr_tready + DIRECTION INPUT + USE SIGNAL
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 421166 27920 ) N ;
END PINS
END DESIGN
