// Limits and counters

module lamoni_regs
  import lamoni_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             template_write,
  input  logic             exit_write,
  input  logic [10:0]      index,
  input  logic [31:0]      write_data,
  input  logic             count_valid,
  input  logic             count_drop,
  input  logic [2:0]       count_cause,
  input  logic             count_frag,
  output logic [3:0][15:0] mtu,
  output logic [7:0]       stack_budget,
  output logic [3:0]       pass_limit,
  output logic [31:0]      template_read_data,
  output logic [31:0]      exit_read_data
);

  logic [3:0][13:0] mtu_bytes;
  logic [3:0]       mtu_drop;
  logic [6:1][31:0] drop_count;
  logic [31:0]      frag_count;

  // Write the limits
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int profile = 0; profile < 4; profile++) begin
        mtu_bytes[profile] <= 14'h3FFF;
        mtu_drop[profile] <= 1'b0;
      end
      stack_budget <= 8'h80;
      pass_limit <= 4'h8;
    end else if (template_write) begin
      for (int profile = 0; profile < 4; profile++) begin
        if (index == ADDRESS_MTU + 11'(profile)) begin
          mtu_bytes[profile] <= write_data[13:0];
          mtu_drop[profile] <= write_data[15];
        end
      end
      if (index == ADDRESS_STACK_BUDGET) begin
        stack_budget <= write_data[7:0];
      end
      if (index == ADDRESS_PASS_LIMIT) begin
        pass_limit <= write_data[3:0];
      end
    end
  end

  for (genvar profile = 0; profile < 4; profile++) begin : g_profile
    assign mtu[profile] = {mtu_drop[profile], 1'b0, mtu_bytes[profile]};
  end

  // Count drops and fragment marks
  // A ring write and a count never meet, because both happen only at EXIT.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_count <= '0;
      frag_count <= 32'd0;
    end else if (exit_write) begin
      for (int cause = 1; cause <= 6; cause++) begin
        if (index == ADDRESS_DROP_COUNT + 11'(cause)) begin
          drop_count[cause] <= write_data;
        end
      end
      if (index == ADDRESS_FRAG_COUNT) begin
        frag_count <= write_data;
      end
    end else if (count_valid) begin
      for (int cause = 1; cause <= 6; cause++) begin
        if (count_drop && count_cause == 3'(cause)) begin
          drop_count[cause] <= drop_count[cause] + 32'd1;
        end
      end
      if (count_frag) begin
        frag_count <= frag_count + 32'd1;
      end
    end
  end

  // Read the limits in TEMPLATE
  always_comb begin
    template_read_data = 32'd0;
    for (int profile = 0; profile < 4; profile++) begin
      if (index == ADDRESS_MTU + 11'(profile)) begin
        template_read_data[15:0] = mtu[profile];
      end
    end
    if (index == ADDRESS_STACK_BUDGET) begin
      template_read_data[7:0] = stack_budget;
    end
    if (index == ADDRESS_PASS_LIMIT) begin
      template_read_data[3:0] = pass_limit;
    end
  end

  // Read the counters at EXIT
  always_comb begin
    exit_read_data = 32'd0;
    for (int cause = 1; cause <= 6; cause++) begin
      if (index == ADDRESS_DROP_COUNT + 11'(cause)) begin
        exit_read_data = drop_count[cause];
      end
    end
    if (index == ADDRESS_FRAG_COUNT) begin
      exit_read_data = frag_count;
    end
  end

endmodule
