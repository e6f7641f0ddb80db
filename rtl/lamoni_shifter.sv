// Stack shifter and merge

module lamoni_shifter
  import lamoni_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     load1,
  input  logic                     load2,
  input  logic [1:0]               stack_select,
  input  logic [1023:0]            stack_bank0,
  input  logic [1023:0]            stack_bank1,
  input  logic [8*LAYER_BYTES-1:0] layer_in,
  input  logic [6:0]               push_len,
  output logic [1023:0]            stack_out
);

  logic [1023:0] old_stack;
  logic [1023:0] fine_shifted;
  logic [1023:0] shift1_stack;
  logic [8*LAYER_BYTES-1:0] shift1_layer;
  logic [6:0] shift1_len;
  logic [1023:0] coarse_shifted;
  logic [1023:0] merged;
  logic [STACK_COLUMNS-1:0] shift1_clk;
  logic [STACK_COLUMNS-1:0] shift2_clk;

  // Select the old stack
  always_comb begin
    case (stack_select)
      2'd1: old_stack = stack_bank0;
      2'd2: old_stack = stack_bank1;
      default: old_stack = '0;
    endcase
  end

  // Shift by the length modulo 8 bytes
  assign fine_shifted = old_stack << (8 * push_len[2:0]);

  // Shift by the rest of the length
  assign coarse_shifted = shift1_stack << (64 * shift1_len[6:3]);

  // Merge the layer in front
  always_comb begin
    merged = coarse_shifted;
    for (int b = 0; b < LAYER_BYTES; b++) begin
      if (7'(b) < shift1_len) begin
        merged[8*b +: 8] = shift1_layer[8*b +: 8];
      end
    end
  end

  // Register SHIFT1 and SHIFT2, one clock gate per 32-byte column
  for (genvar c = 0; c < STACK_COLUMNS; c++) begin : g_column
    logic [255:0] shift1_q;
    logic [255:0] shift2_q;

    lamoni_clock_gate u_gate1 (
      .clk(clk),
      .enable(load1),
      .test_enable(test_enable),
      .gated_clk(shift1_clk[c])
    );

    lamoni_clock_gate u_gate2 (
      .clk(clk),
      .enable(load2),
      .test_enable(test_enable),
      .gated_clk(shift2_clk[c])
    );

    always_ff @(posedge shift1_clk[c]) begin
      shift1_q <= fine_shifted[256*c +: 256];
    end

    always_ff @(posedge shift2_clk[c]) begin
      shift2_q <= merged[256*c +: 256];
    end

    assign shift1_stack[256*c +: 256] = shift1_q;
    assign stack_out[256*c +: 256] = shift2_q;
  end

  // Carry the layer and its length in the columns that hold those bytes
  for (genvar c = 0; c < LAYER_COLUMNS; c++) begin : g_layer
    localparam int FIRST = 32 * c;
    localparam int BYTES = (LAYER_BYTES - FIRST < 32) ? LAYER_BYTES - FIRST : 32;

    logic [8*BYTES-1:0] layer_q;

    always_ff @(posedge shift1_clk[c]) begin
      layer_q <= layer_in[8*FIRST +: 8*BYTES];
    end

    assign shift1_layer[8*FIRST +: 8*BYTES] = layer_q;
  end

  always_ff @(posedge shift1_clk[0]) begin
    shift1_len <= push_len;
  end

endmodule
