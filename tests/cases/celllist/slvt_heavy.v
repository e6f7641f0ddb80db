// Netlist with half its cells in SLVT
module slvt_top (a, b, y);
  input a;
  input b;
  output y;
  wire [2:0] mid;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(mid[0]));
  INVx2_ASAP7_75t_SL u_inv (.A(mid[0]), .Y(mid[1]));
  BUFx3_ASAP7_75t_R u_buf (.A(mid[1]), .Y(mid[2]));
  BUFx4_ASAP7_75t_L u_out (.A(mid[2]), .Y(y));
endmodule
