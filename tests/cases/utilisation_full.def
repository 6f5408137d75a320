# =============================================================================
# utilisation_full.def : rows filled over the target
# =============================================================================

# Twelve flops and two taps on four short rows: 61% of the core. The fill
# cells beside them must not count.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilisation_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 3240 ) ;
ROW ROW_1 asap7sc7p5t 1080 1080 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1350 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1620 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 1890 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - tap_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_L + FIXED ( 1080 1620 ) FS ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1080 ) FS ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1080 ) FS ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1080 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1350 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1350 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1350 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1620 ) FS ;
    - flop_8 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1620 ) FS ;
    - flop_9 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1620 ) FS ;
    - flop_10 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 1890 ) N ;
    - flop_11 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 1890 ) N ;
    - flop_12 DFFHQNx1_ASAP7_75t_L + PLACED ( 3348 1890 ) N ;
    - fill_1 FILLER_ASAP7_75t_L + PLACED ( 4428 1080 ) FS ;
    - fill_2 FILLER_ASAP7_75t_L + PLACED ( 4428 1350 ) N ;
    - fill_3 FILLER_ASAP7_75t_L + PLACED ( 4428 1620 ) FS ;
    - fill_4 FILLER_ASAP7_75t_L + PLACED ( 4428 1890 ) N ;
END COMPONENTS
END DESIGN
