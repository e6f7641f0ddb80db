// Four-state reset check
`timescale 1ns/1ps

module fourstate_tb;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst = 1'b1;
  reg ring_rst = 1'b1;
  reg in_valid = 1'b0;
  reg [127:0] in_desc = 128'd0;
  reg out_ready = 1'b1;
  reg ring_in_valid = 1'b0;
  reg [31:0] ring_in_data = 32'd0;
  reg [1:0] ring_node_id = 2'd1;
  reg scan_en = 1'b0;
  reg [23:0] scan_in = 24'd0;

  wire in_ready;
  wire out_valid;
  wire [1023:0] out_stack;
  wire [127:0] out_desc;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [23:0] scan_out;

  integer cycle;
  integer unknown;

  lamoni_encap dut (
    .clk(clk), .rst(rst), .in_valid(in_valid), .in_ready(in_ready), .in_desc(in_desc),
    .out_valid(out_valid), .out_ready(out_ready), .out_stack(out_stack), .out_desc(out_desc),
    .ring_clk(ring_clk), .ring_rst(ring_rst), .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run both clocks, the ring clock off phase
  always #0.5 clk = ~clk;
  initial begin
    #3.3;
    forever #5 ring_clk = ~ring_clk;
  end

  // Hold both resets, then check the control outputs every core cycle
  initial begin
    unknown = 0;
    $display("fourstate: holding both resets for 40 core cycles");
    repeat (40) @(posedge clk);
    @(negedge ring_clk);
    ring_rst = 1'b0;
    @(negedge clk);
    rst = 1'b0;
    $display("fourstate: resets released, checking control outputs for 300 core cycles");
    for (cycle = 0; cycle < 300; cycle = cycle + 1) begin
      @(negedge clk);
      if (^{in_ready, out_valid, ring_out_valid, scan_out} === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("fourstate: cycle %0d: unknown control output in_ready=%b out_valid=%b ring_out_valid=%b scan_out=%b",
                   cycle, in_ready, out_valid, ring_out_valid, scan_out);
      end
    end
    if (unknown == 0 && in_ready === 1'b1 && out_valid === 1'b0 && ring_out_valid === 1'b0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output, in_ready=%b out_valid=%b ring_out_valid=%b",
               unknown, in_ready, out_valid, ring_out_valid);
    $finish;
  end

endmodule
