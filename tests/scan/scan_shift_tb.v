// Scan shift through every chain
`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 24;
  localparam integer MARGIN = 128;

  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg rst = 1'b0;
  reg ring_rst = 1'b0;
  reg in_valid = 1'b0;
  reg [127:0] in_desc = 128'd0;
  reg out_ready = 1'b0;
  reg ring_in_valid = 1'b0;
  reg [31:0] ring_in_data = 32'd0;
  reg [1:0] ring_node_id = 2'd0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};

  wire in_ready;
  wire out_valid;
  wire [1023:0] out_stack;
  wire [127:0] out_desc;
  wire ring_out_valid;
  wire [31:0] ring_out_data;
  wire [CHAINS-1:0] scan_out;

  integer length [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer wrong [0:CHAINS-1];
  integer checked [0:CHAINS-1];
  reg [8191:0] sent [0:CHAINS-1];
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer file;
  integer found;
  integer index;
  integer flops;
  integer parity;
  integer seed;
  integer failed;
  reg [1023:0] path;
  reg expected;

  lamoni_encap dut (
    .clk(clk), .rst(rst), .in_valid(in_valid), .in_ready(in_ready), .in_desc(in_desc),
    .out_valid(out_valid), .out_ready(out_ready), .out_stack(out_stack), .out_desc(out_desc),
    .ring_clk(ring_clk), .ring_rst(ring_rst), .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run both clocks at the shift period
  always #5 clk = ~clk;
  always #5 ring_clk = ~ring_clk;

  initial begin
    // Read the chain table: index, flops, 1 where the chain inverts
    for (chain = 0; chain < CHAINS; chain = chain + 1) length[chain] = -1;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL: no +chains= table given");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot open the chain table");
      $finish;
    end
    longest = 0;
    found = $fscanf(file, "%d %d %d\n", index, flops, parity);
    while (found == 3) begin
      length[index] = flops;
      inverted[index] = parity;
      if (flops > longest) longest = flops;
      found = $fscanf(file, "%d %d %d\n", index, flops, parity);
    end
    $fclose(file);
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (length[chain] < 1) begin
        $display("SCAN FAIL chain %0d: missing from the chain table", chain);
        $finish;
      end
      wrong[chain] = 0;
      checked[chain] = 0;
    end
    cycles = longest + MARGIN;
    $display("scan_shift: %0d chains, longest %0d flops, shifting %0d cycles", CHAINS, longest, cycles);

    // Drive a random bit into each chain and compare what leaves it
    seed = 1;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ inverted[chain][0];
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== expected) begin
            wrong[chain] = wrong[chain] + 1;
            if (wrong[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
          end
        end
        scan_in[chain] = $random(seed);
        sent[chain][cycle] = scan_in[chain];
      end
    end

    // Judge every chain
    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (wrong[chain] > 0) begin
        $display("SCAN FAIL chain %0d: %0d of %0d bits wrong", chain, wrong[chain], checked[chain]);
        failed = failed + 1;
      end else begin
        $display("scan_shift: chain %0d delivered %0d bits through %0d flops", chain, checked[chain],
                 length[chain]);
      end
    end
    if (failed == 0) $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
