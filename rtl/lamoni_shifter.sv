// Stack shifter and merge

module lamoni_shifter
  import lamoni_pkg::*;
(
  input  logic                     clk,
  input  logic                     test_enable,
  input  logic                     select_load,
  input  logic                     recirc,
  input  logic                     old_bank,
  input  logic [6:0]               push_len,
  input  logic                     load1,
  input  logic                     load2,
  input  logic [1023:0]            stack_bank0,
  input  logic [1023:0]            stack_bank1,
  input  logic [8*LAYER_BYTES-1:0] layer_in,
  output logic [1023:0]            stack_out
);

  // Steps of 8 bytes that a layer of at most LAYER_BYTES can take
  localparam int COARSE_STEPS = LAYER_BYTES / 8 + 1;

  logic                     select_clk;
  logic [6:0]               select_len;
  logic [1023:0]            old_stack;
  logic [1023:0]            shift1_stack;
  logic [1023:0]            coarse_shifted;
  logic [1023:0]            merged;
  logic [8*LAYER_BYTES-1:0] shift1_layer;
  logic [STACK_COLUMNS-1:0] shift1_clk;
  logic [STACK_COLUMNS-1:0] shift2_clk;

  // Register the SHIFT1 selects in FIXUP
  lamoni_clock_gate u_select_gate (
    .clk        (clk),
    .enable     (select_load),
    .test_enable(test_enable),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_len <= push_len;
  end

  // Shift and register each 32-byte column
  // Every column has its own one-hot copies of the bank select and the shift amounts, so
  // that no flop drives more than one column's selects. The keep attribute stops synthesis
  // from merging the copies.
  for (genvar c = 0; c < STACK_COLUMNS; c++) begin : g_column
    logic [1:0]              bank_select;
    logic [7:0]              fine_select;
    logic [COARSE_STEPS-1:0] coarse_select;
    logic [255:0]            fine_column;
    logic [255:0]            coarse_column;
    logic [255:0]            shift1_q;
    logic [255:0]            shift2_q;
    logic                    column_select_clk;

    // Gate each column's select copies on their own, because one gate for all four columns
    // left the far copies 90 ps behind the rest of the tree.
    lamoni_clock_gate u_select_gate (
      .clk        (clk),
      .enable     (select_load),
      .test_enable(test_enable),
      .gated_clk  (column_select_clk)
    );

    (* keep *)
    always_ff @(posedge column_select_clk) begin
      bank_select <= {recirc & old_bank, recirc & ~old_bank};
      for (int step = 0; step < 8; step++) begin
        fine_select[step] <= push_len[2:0] == 3'(step);
      end
    end

    // Select the old stack of this column's macros
    assign old_stack[256*c +: 256] = (stack_bank0[256*c +: 256] & {256{bank_select[0]}})
                                   | (stack_bank1[256*c +: 256] & {256{bank_select[1]}});

    // Shift by the length modulo 8 bytes
    always_comb begin
      fine_column = '0;
      for (int step = 0; step < 8; step++) begin
        fine_column |= 256'((old_stack << (8 * step)) >> (256 * c)) & {256{fine_select[step]}};
      end
    end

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
      shift1_q <= fine_column;
    end

    (* keep *)
    always_ff @(posedge shift1_clk[c]) begin
      for (int step = 0; step < COARSE_STEPS; step++) begin
        coarse_select[step] <= select_len[6:3] == 4'(step);
      end
    end

    assign shift1_stack[256*c +: 256] = shift1_q;

    // Shift by the rest of the length
    always_comb begin
      coarse_column = '0;
      for (int step = 0; step < COARSE_STEPS; step++) begin
        coarse_column |= 256'((shift1_stack << (64 * step)) >> (256 * c)) & {256{coarse_select[step]}};
      end
    end

    assign coarse_shifted[256*c +: 256] = coarse_column;

    always_ff @(posedge shift2_clk[c]) begin
      shift2_q <= merged[256*c +: 256];
    end

    assign stack_out[256*c +: 256] = shift2_q;
  end

  // Carry the layer and merge it in front
  for (genvar c = 0; c < LAYER_COLUMNS; c++) begin : g_layer
    localparam int FIRST = 32 * c;
    localparam int BYTES = (LAYER_BYTES - FIRST < 32) ? LAYER_BYTES - FIRST : 32;

    logic [8*BYTES-1:0] layer_q;
    logic [6:0]         merge_len;

    always_ff @(posedge shift1_clk[c]) begin
      layer_q <= layer_in[8*FIRST +: 8*BYTES];
    end

    (* keep *)
    always_ff @(posedge shift1_clk[c]) begin
      merge_len <= select_len;
    end

    assign shift1_layer[8*FIRST +: 8*BYTES] = layer_q;

    always_comb begin
      for (int b = FIRST; b < FIRST + BYTES; b++) begin
        merged[8*b +: 8] = (7'(b) < merge_len) ? shift1_layer[8*b +: 8] : coarse_shifted[8*b +: 8];
      end
    end
  end

  assign merged[1023:8*LAYER_BYTES] = coarse_shifted[1023:8*LAYER_BYTES];

endmodule
