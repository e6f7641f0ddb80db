// Input skid buffer

module lamoni_input
  import lamoni_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  core_reset,
  input  logic                  scan_en,
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [DESC_WIDTH-1:0] in_desc,
  input  logic                  pop,
  output logic                  head_valid,
  output logic [DESC_WIDTH-1:0] head_desc
);

  logic                  push;
  logic                  head_valid_next;
  logic                  second_valid;
  logic                  second_valid_next;
  logic [DESC_WIDTH-1:0] second_desc;
  logic                  head_load;
  logic                  second_load;
  logic                  head_clock;
  logic                  second_clock;

  // Track occupancy
  assign push = in_valid & in_ready;
  assign head_valid_next = second_valid | push | (head_valid & ~pop);
  assign second_valid_next = (second_valid & ~pop) | (push & head_valid & ~pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      second_valid <= second_valid_next;
    end
  end

  // Drive ready from a register
  // Clear in_ready on the raw reset and keep it low through the registered one, to avoid
  // taking a descriptor into logic that is still in reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ~core_reset & ~second_valid_next;
    end
  end

  // Load the entries
  assign head_load = (push & (~head_valid | pop)) | (pop & second_valid);
  assign second_load = push & head_valid & ~pop;

  lamoni_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_clock)
  );

  lamoni_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_clock)
  );

  always_ff @(posedge head_clock) begin
    head_desc <= second_valid ? second_desc : in_desc;
  end

  always_ff @(posedge second_clock) begin
    second_desc <= in_desc;
  end

endmodule
