// ============================================================================
// vt_mix_slvt.v  --  netlist with too many SLVT cells
// ============================================================================

// Ten logic cells, three of them SLVT (30%), beside a tap and a filler
// that the count leaves out.
module vt_mix_case (input a, input b, input clk, output y);
    wire n1, n2, n3, n4, n5, n6, n7, n8, n9;
    INVx1_ASAP7_75t_L    u1 (.A(a), .Y(n1));
    INVx1_ASAP7_75t_L    u2 (.A(b), .Y(n2));
    NAND2x1_ASAP7_75t_L  u3 (.A(n1), .B(n2), .Y(n3));
    NOR2x1_ASAP7_75t_L   u4 (.A(n1), .B(n3), .Y(n4));
    BUFx2_ASAP7_75t_L    u5 (.A(n4), .Y(n5));
    AND2x2_ASAP7_75t_L   u6 (.A(n5), .B(n2), .Y(n6));
    OR2x2_ASAP7_75t_L    u7 (.A(n6), .B(n3), .Y(n7));
    NAND2x1_ASAP7_75t_SL u8 (.A(n7), .B(n1), .Y(n8));
    XOR2x1_ASAP7_75t_SL  u9 (.A(n8), .B(n5), .Y(n9));
    DFFHQNx1_ASAP7_75t_SL u10 (.CLK(clk), .D(n9), .QN(y));
    TAPCELL_ASAP7_75t_L  tap ();
    FILLER_ASAP7_75t_L   fill ();
endmodule
