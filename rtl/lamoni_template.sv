// Template table and TEMPLATE register

module lamoni_template
  import lamoni_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   hold,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   write,
  input  logic                   pair,
  input  logic                   half,
  input  logic [7:0]             address,
  input  logic [255:0]           write_data,
  input  logic                   layer_load,
  output logic [511:0]           pair_data,
  output logic [LAYER_WIDTH-1:0] layer
);

  logic [TEMPLATE_PAIRS-1:0][511:0] read_data;
  logic                             read_pair;

  for (genvar index = 0; index < TEMPLATE_PAIRS; index++) begin : g_pair
    logic selected;

    assign selected = enable & (pair == index[0]);

    // Write one half, read both
    lamoni_sram_256x256 u_low (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (selected & ~(write & half)),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[index][255:0])
    );

    lamoni_sram_256x256 u_high (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (selected & ~(write & ~half)),
      .write     (write),
      .address   (address),
      .write_data(write_data),
      .read_data (read_data[index][511:256])
    );
  end

  // Remember the pair of the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pair <= 1'b0;
    end else if (!hold && enable && !write) begin
      read_pair <= pair;
    end
  end

  assign pair_data = read_data[read_pair];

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
