// Length and checksum fix-up

module lamoni_fixup
  import lamoni_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     load,
  input  logic [8*LAYER_BYTES-1:0] layer_in,
  input  logic [6:0]               layer_len,
  input  logic [15:0]              inner,
  input  logic                     ip_en,
  input  logic [5:0]               ip_off,
  input  logic                     udp_en,
  input  logic [5:0]               udp_off,
  output logic [8*LAYER_BYTES-1:0] layer_out
);

  // Pad the layer so that a pick beyond its end reads zero
  localparam int PADDED_BYTES = 64 + 12;

  logic [8*PADDED_BYTES-1:0] padded;
  logic [15:0] old_length;
  logic [15:0] old_checksum;
  logic [15:0] ip_length;
  logic [15:0] udp_length;
  logic [15:0] sum_bits;
  logic [15:0] carry_bits;
  logic [16:0] partial_sum;
  logic [15:0] folded_sum;
  logic [15:0] new_checksum;
  logic [8*LAYER_BYTES-1:0] layer_next;

  assign padded = {{(8*(PADDED_BYTES-LAYER_BYTES)){1'b0}}, layer_in};

  // Pick the template's total length and header checksum
  assign old_length = {padded[8*(ip_off+2) +: 8], padded[8*(ip_off+3) +: 8]};
  assign old_checksum = {padded[8*(ip_off+10) +: 8], padded[8*(ip_off+11) +: 8]};

  // Compute the new length fields
  assign ip_length = 16'(layer_len) - 16'(ip_off) + inner;
  assign udp_length = 16'(layer_len) - 16'(udp_off) + inner;

  // Reduce ~HC + ~m + m' to two terms with an end-around carry
  assign sum_bits = ~old_checksum ^ ~old_length ^ ip_length;
  assign carry_bits = (~old_checksum & ~old_length) | (~old_checksum & ip_length) | (~old_length & ip_length);

  // Add the two terms in one's complement arithmetic
  assign partial_sum = {1'b0, sum_bits} + {1'b0, carry_bits[14:0], carry_bits[15]};
  assign folded_sum = partial_sum[15:0] + 16'(partial_sum[16]);
  assign new_checksum = ~folded_sum;

  // Insert the fields, with the UDP length written last
  always_comb begin
    layer_next = layer_in;
    for (int b = 0; b < LAYER_BYTES; b++) begin
      if (ip_en && 7'(ip_off) + 7'd2 == 7'(b)) begin
        layer_next[8*b +: 8] = ip_length[15:8];
      end
      if (ip_en && 7'(ip_off) + 7'd3 == 7'(b)) begin
        layer_next[8*b +: 8] = ip_length[7:0];
      end
      if (ip_en && 7'(ip_off) + 7'd10 == 7'(b)) begin
        layer_next[8*b +: 8] = new_checksum[15:8];
      end
      if (ip_en && 7'(ip_off) + 7'd11 == 7'(b)) begin
        layer_next[8*b +: 8] = new_checksum[7:0];
      end
      if (udp_en && 7'(udp_off) + 7'd4 == 7'(b)) begin
        layer_next[8*b +: 8] = udp_length[15:8];
      end
      if (udp_en && 7'(udp_off) + 7'd5 == 7'(b)) begin
        layer_next[8*b +: 8] = udp_length[7:0];
      end
    end
  end

  // Register the layer, one clock gate per 32-byte column
  for (genvar c = 0; c < LAYER_COLUMNS; c++) begin : g_column
    localparam int FIRST = 32 * c;
    localparam int BYTES = (LAYER_BYTES - FIRST < 32) ? LAYER_BYTES - FIRST : 32;

    logic column_clk;
    logic [8*BYTES-1:0] column_q;

    lamoni_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_q <= layer_next[8*FIRST +: 8*BYTES];
    end

    assign layer_out[8*FIRST +: 8*BYTES] = column_q;
  end

endmodule
