// Latch map on the approved view

module $_DLATCH_P_ (input E, input D, output Q);
  DHLx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(E), .D(D), .Q(Q));
endmodule

module $_DLATCH_N_ (input E, input D, output Q);
  DLLx2_ASAP7_75t_L _TECHMAP_REPLACE_ (.CLK(E), .D(D), .Q(Q));
endmodule
