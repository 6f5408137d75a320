// =============================================================================
// good.v : netlist of the spare check's good case
// =============================================================================

module spare_case (core_clk);
  input core_clk;
  wire clknet_leaf_0_core_clk;
  wire spare_00_low;
  wire spare_01_low;
  wire state;

  TAPCELL_ASAP7_75t_L TAP_TAPCELL_ROW_0_1 ();
  NAND2x1_ASAP7_75t_L spare_00_00 (.A(spare_00_low), .B(spare_00_low));
  TIELOx1_ASAP7_75t_L spare_00_tie (.L(spare_00_low));
  DFFHQNx1_ASAP7_75t_L spare_00_01 (.CLK(clknet_leaf_0_core_clk), .D(spare_00_low));
  NAND2x1_ASAP7_75t_L spare_01_00 (.A(spare_01_low), .B(spare_01_low));
  TIELOx1_ASAP7_75t_L spare_01_tie (.L(spare_01_low));
  DFFHQNx1_ASAP7_75t_L spare_01_01 (.CLK(clknet_leaf_0_core_clk), .D(spare_01_low));
  BUFx4_ASAP7_75t_L clkbuf_leaf_0_core_clk (.A(core_clk), .Y(clknet_leaf_0_core_clk));
  SDFHx1_ASAP7_75t_L \u_core.state$_DFF_P_  (.CLK(clknet_leaf_0_core_clk), .QN(state));
  INVx1_ASAP7_75t_L _000001_ (.A(state));
endmodule
