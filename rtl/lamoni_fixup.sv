// Length and checksum fix-up

module lamoni_fixup
  import lamoni_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     prepare,
  input  logic [8*LAYER_BYTES-1:0] template_data,
  input  logic [6:0]               layer_len,
  input  logic [15:0]              inner,
  input  logic                     ip_en,
  input  logic [5:0]               ip_off,
  input  logic [IP_POSITIONS-1:0]  ip_position,
  input  logic                     udp_en,
  input  logic [5:0]               udp_off,
  input  logic                     load,
  input  logic [8*LAYER_BYTES-1:0] layer_in,
  output logic [8*LAYER_BYTES-1:0] layer_out
);

  // UDP header offsets whose length field starts inside the layer
  localparam int UDP_POSITIONS = LAYER_BYTES - 4;

  logic                     prepare_clk;
  logic [15:0]              old_length_next;
  logic [15:0]              old_checksum_next;
  logic [15:0]              ip_length;
  logic [15:0]              udp_length;
  logic [15:0]              old_length;
  logic [15:0]              old_checksum;
  logic [IP_POSITIONS-1:0]  ip_at;
  logic [UDP_POSITIONS-1:0] udp_at;
  logic [15:0]              sum_bits;
  logic [15:0]              carry_bits;
  logic [16:0]              plain_sum;
  logic [15:0]              incremented_sum;
  logic [15:0]              folded_sum;
  logic [15:0]              new_checksum;
  logic [LAYER_BYTES-1:0]   ip_high_byte;
  logic [LAYER_BYTES-1:0]   ip_low_byte;
  logic [LAYER_BYTES-1:0]   checksum_high_byte;
  logic [LAYER_BYTES-1:0]   checksum_low_byte;
  logic [LAYER_BYTES-1:0]   udp_high_byte;
  logic [LAYER_BYTES-1:0]   udp_low_byte;
  logic [8*LAYER_BYTES-1:0] layer_next;

  // Form L - offset + inner with one carry-save step and one adder
  function automatic logic [15:0] length_field(input logic [6:0] length, input logic [5:0] offset,
                                               input logic [15:0] base);
    logic [15:0] addend;
    logic [15:0] inverted_offset;
    logic [15:0] partial_sum;
    logic [14:0] partial_carry;

    addend = {9'd0, length};
    inverted_offset = ~{10'd0, offset};
    partial_sum = base ^ addend ^ inverted_offset;
    partial_carry = (base[14:0] & addend[14:0]) | (base[14:0] & inverted_offset[14:0]) | (addend[14:0] & inverted_offset[14:0]);
    return partial_sum + {partial_carry, 1'b1};
  endfunction

  function automatic logic [7:0] template_byte(input logic [8*LAYER_BYTES-1:0] data, input int index);
    return (index < LAYER_BYTES) ? data[8*index +: 8] : 8'h00;
  endfunction

  // Pick the template's total length and header checksum in TEMPLATE
  // The header position comes one-hot from a register, so the pick is one AND-OR behind the
  // template macros. A pick beyond the layer reads zero.
  always_comb begin
    old_length_next = '0;
    old_checksum_next = '0;
    for (int offset = 0; offset < IP_POSITIONS; offset++) begin
      old_length_next |= {template_byte(template_data, offset + 2), template_byte(template_data, offset + 3)}
                        & {16{ip_position[offset]}};
      old_checksum_next |= {template_byte(template_data, offset + 10), template_byte(template_data, offset + 11)}
                          & {16{ip_position[offset]}};
    end
  end

  // Register the new lengths, the picked fields and the field positions
  lamoni_clock_gate u_prepare_gate (
    .clk        (clk),
    .enable     (prepare),
    .test_enable(test_enable),
    .gated_clk  (prepare_clk)
  );

  always_ff @(posedge prepare_clk) begin
    ip_length <= length_field(layer_len, ip_off, inner);
    udp_length <= length_field(layer_len, udp_off, inner);
    old_length <= old_length_next;
    old_checksum <= old_checksum_next;
    ip_at <= ip_position & {IP_POSITIONS{ip_en}};
    for (int offset = 0; offset < UDP_POSITIONS; offset++) begin
      udp_at[offset] <= udp_en & (udp_off == 6'(offset));
    end
  end

  // Reduce ~HC + ~m + m' to two terms with an end-around carry
  assign sum_bits = ~old_checksum ^ ~old_length ^ ip_length;
  assign carry_bits = (~old_checksum & ~old_length) | (~old_checksum & ip_length) | (~old_length & ip_length);

  // Add the two terms in one's complement arithmetic
  // Both sums are formed at once and the carry out picks one, so that the end-around carry
  // needs no second adder.
  assign plain_sum = {1'b0, sum_bits} + {1'b0, carry_bits[14:0], carry_bits[15]};
  assign incremented_sum = sum_bits + {carry_bits[14:0], carry_bits[15]} + 16'd1;
  assign folded_sum = plain_sum[16] ? incremented_sum : plain_sum[15:0];
  assign new_checksum = ~folded_sum;

  // Spread the field positions over the layer bytes
  always_comb begin
    ip_high_byte = '0;
    ip_low_byte = '0;
    checksum_high_byte = '0;
    checksum_low_byte = '0;
    udp_high_byte = '0;
    udp_low_byte = '0;
    for (int offset = 0; offset < LAYER_BYTES - 2; offset++) begin
      ip_high_byte[offset + 2] = ip_at[offset];
    end
    for (int offset = 0; offset < LAYER_BYTES - 3; offset++) begin
      ip_low_byte[offset + 3] = ip_at[offset];
    end
    for (int offset = 0; offset < LAYER_BYTES - 10; offset++) begin
      checksum_high_byte[offset + 10] = ip_at[offset];
    end
    for (int offset = 0; offset < LAYER_BYTES - 11; offset++) begin
      checksum_low_byte[offset + 11] = ip_at[offset];
    end
    for (int offset = 0; offset < LAYER_BYTES - 4; offset++) begin
      udp_high_byte[offset + 4] = udp_at[offset];
    end
    for (int offset = 0; offset < LAYER_BYTES - 5; offset++) begin
      udp_low_byte[offset + 5] = udp_at[offset];
    end
  end

  // Insert the fields, with the UDP length over any IPv4 field
  always_comb begin
    for (int b = 0; b < LAYER_BYTES; b++) begin
      logic udp_field;
      logic ip_field;

      udp_field = udp_high_byte[b] | udp_low_byte[b];
      ip_field = ip_high_byte[b] | ip_low_byte[b] | checksum_high_byte[b] | checksum_low_byte[b];
      layer_next[8*b +: 8] = (layer_in[8*b +: 8] & {8{~udp_field & ~ip_field}})
                           | (ip_length[15:8] & {8{ip_high_byte[b] & ~udp_field}})
                           | (ip_length[7:0] & {8{ip_low_byte[b] & ~udp_field}})
                           | (new_checksum[15:8] & {8{checksum_high_byte[b] & ~udp_field}})
                           | (new_checksum[7:0] & {8{checksum_low_byte[b] & ~udp_field}})
                           | (udp_length[15:8] & {8{udp_high_byte[b]}})
                           | (udp_length[7:0] & {8{udp_low_byte[b]}});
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
