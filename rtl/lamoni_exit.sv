// Output buffer and pipeline hold

module lamoni_exit
  import lamoni_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   core_reset,
  input  logic                   scan_en,
  input  logic                   exit_finished,
  input  logic                   exit_counted,
  input  logic [4:0]             exit_port,
  input  logic [STACK_WIDTH-1:0] exit_stack,
  input  desc_t                  exit_desc,
  input  logic                   next_finished,
  output logic                   hold,
  output logic                   release_valid,
  output logic [4:0]             release_port,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [STACK_WIDTH-1:0] out_stack,
  output logic [DESC_WIDTH-1:0]  out_desc
);

  logic                   push;
  logic                   pop;
  logic                   second_valid;
  logic                   head_valid_next;
  logic                   second_valid_next;
  logic                   head_load;
  logic                   second_load;
  logic [STACK_WIDTH-1:0] second_stack;
  logic [DESC_WIDTH-1:0]  second_desc;
  logic [STACK_WIDTH-1:0] head_stack_next;
  logic [DESC_WIDTH-1:0]  head_desc_next;
  logic                   head_desc_clock;
  logic                   second_desc_clock;

  // Enter finished passes while the pipeline advances
  assign push = ~hold & exit_finished;
  assign pop = out_valid & out_ready;
  assign release_valid = push & exit_counted;
  assign release_port = exit_port;

  // Track occupancy
  assign head_valid_next = second_valid | push | (out_valid & ~pop);
  assign second_valid_next = (second_valid & ~pop) | (push & out_valid & ~pop);

  // Clear out_valid on the raw reset, one edge before the logic behind it is reset
  always_ff @(posedge clk) begin
    if (rst || core_reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= head_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= second_valid_next;
    end
  end

  // Hold the pipeline for a full buffer
  // Register the hold from the buffer's next state. Only this flop and the entry enables
  // see out_ready.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      hold <= 1'b0;
    end else begin
      hold <= second_valid_next & (hold ? exit_finished : next_finished);
    end
  end

  // Load the entries
  assign head_load = (push & (~out_valid | pop)) | (pop & second_valid);
  assign second_load = push & out_valid & ~pop;
  assign head_stack_next = second_valid ? second_stack : exit_stack;
  assign head_desc_next = second_valid ? second_desc : exit_desc;

  for (genvar column = 0; column < STACK_COLUMNS; column++) begin : g_column
    logic         head_clock;
    logic         second_clock;
    logic [255:0] head_column;
    logic [255:0] second_column;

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
      head_column <= head_stack_next[256*column +: 256];
    end

    always_ff @(posedge second_clock) begin
      second_column <= exit_stack[256*column +: 256];
    end

    assign out_stack[256*column +: 256] = head_column;
    assign second_stack[256*column +: 256] = second_column;
  end

  lamoni_clock_gate u_head_desc_gate (
    .clk        (clk),
    .enable     (head_load),
    .test_enable(scan_en),
    .gated_clk  (head_desc_clock)
  );

  lamoni_clock_gate u_second_desc_gate (
    .clk        (clk),
    .enable     (second_load),
    .test_enable(scan_en),
    .gated_clk  (second_desc_clock)
  );

  always_ff @(posedge head_desc_clock) begin
    out_desc <= head_desc_next;
  end

  always_ff @(posedge second_desc_clock) begin
    second_desc <= exit_desc;
  end

endmodule
