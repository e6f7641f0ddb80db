// Clean netlist
module pair_register (clk, d, q);
  input clk;
  input [1:0] d;
  output [1:0] q;
  wire [1:0] qn;

  DFFHQNx2_ASAP7_75t_L \bit_reg[0]  (.CLK(clk), .D(d[0]), .QN(qn[0]));
  DFFHQNx2_ASAP7_75t_L \bit_reg[1]  (.CLK(clk), .D(d[1]), .QN(qn[1]));
  INVx2_ASAP7_75t_R u_inv0 (.A(qn[0]), .Y(q[0]));
  INVx2_ASAP7_75t_SL u_inv1 (.A(qn[1]), .Y(q[1]));
endmodule

module clean_top (clk, d, q, tie);
  input clk;
  input [3:0] d;
  output [3:0] q;
  output tie;

  pair_register u_low (.clk(clk), .d(d[1:0]), .q(q[1:0]));
  pair_register u_high (.clk(clk), .d({d[3], d[2]}), .q(q[3:2]));
  TIELOx1_ASAP7_75t_L u_tie (.L(tie));
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
