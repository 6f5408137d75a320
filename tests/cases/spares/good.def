# =============================================================================
# good.def : two spare groups within reach of every cell
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 10260 ) ;
COMPONENTS 11 ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_L + FIXED ( 1080 4860 ) N ;
    - spare_00_00 NAND2x1_ASAP7_75t_L + FIXED ( 49032 4860 ) N ;
    - spare_00_tie TIELOx1_ASAP7_75t_L + FIXED ( 49356 4860 ) N ;
    - spare_00_01 DFFHQNx1_ASAP7_75t_L + FIXED ( 49518 4860 ) N ;
    - spare_01_00 NAND2x1_ASAP7_75t_L + FIXED ( 149040 4860 ) N ;
    - spare_01_tie TIELOx1_ASAP7_75t_L + FIXED ( 149364 4860 ) N ;
    - spare_01_01 DFFHQNx1_ASAP7_75t_L + FIXED ( 149526 4860 ) N ;
    - clkbuf_leaf_0_core_clk BUFx4_ASAP7_75t_L + PLACED ( 79002 2160 ) N ;
    - u_core.state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 79974 2160 ) N ;
    - _000001_ INVx1_ASAP7_75t_L + PLACED ( 80028 4860 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_L + PLACED ( 100008 7560 ) N ;
END COMPONENTS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_leaf_0_core_clk A ) + USE CLOCK ;
    - clknet_leaf_0_core_clk ( clkbuf_leaf_0_core_clk Y ) ( spare_00_01 CLK ) ( spare_01_01 CLK )
    ( u_core.state$_DFF_P_ CLK ) + USE CLOCK ;
    - spare_00_low ( spare_00_tie L ) ( spare_00_00 A ) ( spare_00_00 B ) ( spare_00_01 D ) + USE SIGNAL ;
    - spare_01_low ( spare_01_tie L ) ( spare_01_00 A ) ( spare_01_00 B ) ( spare_01_01 D ) + USE SIGNAL ;
    - state ( u_core.state$_DFF_P_ QN ) ( _000001_ A ) + USE SIGNAL ;
END NETS
END DESIGN
