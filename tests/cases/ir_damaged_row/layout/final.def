# =============================================================================
# final.def : outline and two SRAMs for the IR map
# =============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fast_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 421200 70200 ) ;
COMPONENTS 3 ;
    - gen_lane\[0\].u_lane.u_template_store.u_macro fakeram7_128x64 + FIXED ( 57672 52368 ) W ;
    - gen_lane\[0\].u_lane.gen_bank\[1\].u_bank.u_macro fakeregfile_128x64 + FIXED ( 64464 1120 ) E ;
    - u_cell_a INVx1_ASAP7_75t_L + PLACED ( 200000 40000 ) N ;
END COMPONENTS
END DESIGN
