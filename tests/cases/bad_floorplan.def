# =============================================================================
# bad_floorplan.def : a placed design that misses every target
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fast_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 900 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - gen_lane\[0\].u_lane.gen_bank\[0\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 2000 1080 ) N ;
    - flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 11000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 20000 1080 ) N ;
    - flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + PLACED ( 40000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -7000 -7000 ) ( 7000 7000 )
        + FIXED ( 25000 25000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 50000 39988 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12 20000 ) N ;
    - ing_tvalid + NET ing_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -34 -16 ) ( 35 16 )
        + PLACED ( 99965 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 49680 * )
      NEW M8 2000 + SHAPE STRIPE ( 1080 5000 ) ( 49680 * )
      NEW M9 2000 + SHAPE STRIPE ( 25000 1080 ) ( * 38920 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 49680 * ) ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - chain_0 ( flop_a QN ) ( flop_b SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) + USE SIGNAL
      + ROUTED M8 ( 20500 1200 ) ( 21000 * ) ;
    - ing_tvalid ( PIN ing_tvalid ) ( flop_c D ) + USE SIGNAL ;
END NETS
END DESIGN
