// Template table and TEMPLATE register

module lamoni_template
  import lamoni_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hold,
  input  logic                   scan_en,
  input  logic                   lookup_valid,
  input  logic [8:0]             pointer,
  input  logic                   command_enable,
  input  logic                   command_write,
  input  logic                   command_half,
  input  logic [8:0]             command_index,
  input  logic [255:0]           write_data,
  input  logic                   layer_load,
  output logic [511:0]           pair_data,
  output logic [LAYER_WIDTH-1:0] layer
);

  logic [TEMPLATE_PAIRS-1:0][511:0] read_data;
  logic [TEMPLATE_PAIRS-1:0]        pair_read;
  logic [7:0]                       address;
  logic                             table_write;
  logic [TEMPLATE_PAIRS-1:0]        low_select;
  logic [TEMPLATE_PAIRS-1:0]        high_select;

  // Address the pair from the chain entry or the ring command
  // The pointer reads zero for a ring command, so the two sources can be ORed.
  assign address = pointer[7:0] | (command_enable ? command_index[7:0] : 8'd0);
  assign table_write = command_enable & command_write;

  for (genvar index = 0; index < TEMPLATE_PAIRS; index++) begin : g_pair
    logic lookup_here;
    logic command_here;

    assign lookup_here = lookup_valid & (pointer[8] == index[0]);
    assign command_here = command_enable & (command_index[8] == index[0]);
    assign pair_read[index] = lookup_here | (command_here & ~command_write);

    // Write one half, read both
    lamoni_sram_256x256 u_low (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (lookup_here | (command_here & ~(command_write & command_half))),
      .write     (table_write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[index][255:0])
    );

    lamoni_sram_256x256 u_high (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (lookup_here | (command_here & ~(command_write & ~command_half))),
      .write     (table_write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[index][511:256])
    );
  end

  // Register the pair of the last read, one copy per half
  // Each copy drives the 256 pair-mux selects of its half. The keep attribute stops synthesis
  // from merging the copies into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      low_select <= '0;
    end else if (!hold) begin
      low_select <= pair_read;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      high_select <= '0;
    end else if (!hold) begin
      high_select <= pair_read;
    end
  end

  // Select the pair
  always_comb begin
    pair_data = '0;
    for (int index = 0; index < TEMPLATE_PAIRS; index++) begin
      pair_data[255:0] |= read_data[index][255:0] & {256{low_select[index]}};
      pair_data[511:256] |= read_data[index][511:256] & {256{high_select[index]}};
    end
  end

  // Register the layer per 32-byte column
  for (genvar column = 0; column < LAYER_COLUMNS; column++) begin : g_column
    localparam int LOW = 256 * column;
    localparam int HIGH = (256 * (column + 1) < LAYER_WIDTH) ? 256 * (column + 1) - 1 : LAYER_WIDTH - 1;

    logic            column_clock;
    logic [HIGH:LOW] column_layer;

    lamoni_clock_gate u_gate (
      .clk        (clk),
      .enable     (layer_load),
      .test_enable(scan_en),
      .gated_clk  (column_clock)
    );

    always_ff @(posedge column_clock) begin
      column_layer <= pair_data[HIGH:LOW];
    end

    assign layer[HIGH:LOW] = column_layer;
  end

endmodule
