// Netlist with an SRAM-flavour cell
module unknown_top (a, y);
  input a;
  output y;

  INVx2_ASAP7_75t_SRAM u_inv (.A(a), .Y(y));
endmodule
