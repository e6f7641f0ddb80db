// Netlist whose out_valid flip-flop has no reset

module lamoni_encap(clk, rst, in_valid, in_ready, in_desc, out_valid, out_ready, out_stack, out_desc,
  ring_clk, ring_rst, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, ring_node_id,
  scan_en, scan_in, scan_out);
  input clk, rst, in_valid, out_ready, ring_clk, ring_rst, ring_in_valid, scan_en;
  input [127:0] in_desc;
  input [31:0] ring_in_data;
  input [1:0] ring_node_id;
  input [23:0] scan_in;
  output in_ready, out_valid, ring_out_valid;
  output [1023:0] out_stack;
  output [127:0] out_desc;
  output [31:0] ring_out_data;
  output [23:0] scan_out;
  wire valid_n;
  wire ready_n;
  DFFHQNx2_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid_n), .QN(valid_n));
  DFFHQNx2_ASAP7_75t_L ready_reg (.CLK(clk), .D(rst), .QN(ready_n));
  INVx2_ASAP7_75t_R ready_inv (.A(ready_n), .Y(in_ready));
  INVx2_ASAP7_75t_R valid_inv (.A(valid_n), .Y(out_valid));
  TIELOx1_ASAP7_75t_R ring_tie (.L(ring_out_valid));
  assign out_stack = 1024'd0;
  assign out_desc = 128'd0;
  assign ring_out_data = 32'd0;
  assign scan_out = 24'd0;
endmodule
