// Admission arbiter and port counts

module lamoni_admit
  import lamoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        advance,
  input  logic        head_read,
  input  logic        command_valid,
  input  logic        command_write,
  input  logic [1:0]  command_space,
  input  logic [10:0] command_index,
  input  logic [7:0]  command_data,
  input  logic        desc_valid,
  input  logic [4:0]  desc_port,
  input  logic        release_valid,
  input  logic [4:0]  release_port,
  output logic        admit_head,
  output logic        admit_command,
  output logic        admit_new,
  output logic        admit_drop,
  output logic [31:0] read_data
);

  logic [PORTS-1:0][7:0] port_limit;
  logic [PORTS-1:0][7:0] port_count;
  logic [PORTS-1:0]      port_full;
  logic [PORTS-1:0]      admitted;
  logic [PORTS-1:0]      released;
  logic [PORTS-1:0]      increment;
  logic [PORTS-1:0]      decrement;
  logic [7:0]            credits;
  logic                  credit_free;
  logic                  at_limit;
  logic                  allow;
  logic                  desc_turn;
  logic                  limit_write;

  // Look up the head descriptor's port
  // The compare of each port's count with its limit is registered, so only a one-bit
  // mux lies between the head's port and the grant.
  assign at_limit = port_full[desc_port];
  assign credit_free = credits != 8'(BUFFER_SLOTS);

  // Grant one source
  // A head read in the last cycle always wins, because its control word is only at the macro
  // output for this cycle.
  assign allow = advance & ~rst;
  assign admit_head = allow & head_read;
  assign admit_command = allow & ~head_read & command_valid;
  assign desc_turn = allow & ~head_read & ~command_valid & desc_valid;
  assign admit_new = desc_turn & ~at_limit & credit_free;
  assign admit_drop = desc_turn & at_limit;

  // Update the port counts
  // An admission and a release on the same port leave the count as it is.
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      admitted[port] = admit_new & (desc_port == 5'(port));
      released[port] = release_valid & (release_port == 5'(port));
      increment[port] = admitted[port] & ~released[port];
      decrement[port] = released[port] & ~admitted[port];
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst) begin
        port_count[port] <= 8'd0;
      end else if (increment[port]) begin
        port_count[port] <= port_count[port] + 8'd1;
      end else if (decrement[port]) begin
        port_count[port] <= port_count[port] - 8'd1;
      end
    end
  end

  // Count buffer credits
  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= 8'd0;
    end else if (admit_new && !release_valid) begin
      credits <= credits + 8'd1;
    end else if (release_valid && !admit_new) begin
      credits <= credits - 8'd1;
    end
  end

  // Write the port limits
  assign limit_write = admit_command & command_write & (command_space == SPACE_REGISTERS) & (command_index[10:5] == 6'd0);

  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst) begin
        port_limit[port] <= 8'hFF;
      end else if (limit_write && command_index[4:0] == 5'(port)) begin
        port_limit[port] <= command_data;
      end
    end
  end

  // Compare each port's count with its limit for the next cycle
  // The compares for a count that stays, rises or falls are made from registers, so the late
  // admission decision only picks one. A limit write is a ring command, which admits no
  // descriptor in the same cycle.
  always_ff @(posedge clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst) begin
        port_full[port] <= 1'b0;
      end else if (limit_write && command_index[4:0] == 5'(port)) begin
        port_full[port] <= 8'(port_count[port] - 8'(released[port])) >= command_data;
      end else if (increment[port]) begin
        port_full[port] <= 8'(port_count[port] + 8'd1) >= port_limit[port];
      end else if (decrement[port]) begin
        port_full[port] <= 8'(port_count[port] - 8'd1) >= port_limit[port];
      end else begin
        port_full[port] <= port_count[port] >= port_limit[port];
      end
    end
  end

  // Read the port registers
  always_comb begin
    read_data = 32'd0;
    if (command_index[5]) begin
      read_data[7:0] = port_count[command_index[4:0]];
    end else begin
      read_data[7:0] = port_limit[command_index[4:0]];
    end
  end

endmodule
