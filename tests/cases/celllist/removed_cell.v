// Netlist with a removed buffer
module removed_top (a, y);
  input a;
  output y;
  wire mid;

  BUFx3_ASAP7_75t_R u_first (.A(a), .Y(mid));
  BUFx2_ASAP7_75t_R u_second (.A(mid), .Y(y));
endmodule
