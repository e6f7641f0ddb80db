// Ring command crossing, core side

module lamoni_ring_cdc (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         req,
  input  logic         req_seq,
  input  logic         req_write,
  input  logic [1:0]   req_space,
  input  logic [10:0]  req_index,
  input  logic [255:0] req_data,
  input  logic         ring_reset_flag,
  output logic         ack,
  output logic         ack_seq,
  output logic [255:0] ack_data,
  output logic         core_reset_flag,
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [1:0]   cmd_space,
  output logic [10:0]  cmd_index,
  output logic [255:0] cmd_data,
  input  logic         cmd_take,
  input  logic         read_load,
  input  logic [255:0] read_data,
  input  logic         cmd_finish
);

  logic         req_sync;
  logic         ring_reset_sync;
  logic         req_seen;
  logic         in_flight;
  logic         live;
  logic         copy;
  logic [4:0]   stretch;
  logic [255:0] command_data;

  // Synchronize the node's request and reset state.
  // These stages are not reset, so that a request still high after a core reset is not taken
  // for a new one.
  lamoni_sync #(
    .WIDTH(2)
  ) u_sync (
    .clk(clk),
    .rst(1'b0),
    .d  ({ring_reset_flag, req}),
    .q  ({ring_reset_sync, req_sync})
  );

  // Copy a new request, only when no command is in the pipeline
  assign copy = req_sync && !req_seen && !in_flight && !ring_reset_sync;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      req_seen <= 1'b1;
      cmd_valid <= 1'b0;
      in_flight <= 1'b0;
      live <= 1'b0;
      ack <= 1'b0;
      ack_seq <= 1'b0;
    end else begin
      if (!in_flight || !req_sync) begin
        req_seen <= req_sync;
      end

      if (copy) begin
        cmd_valid <= 1'b1;
      end else if (cmd_take || !req_sync || ring_reset_sync) begin
        cmd_valid <= 1'b0;
      end

      if (cmd_take) begin
        in_flight <= 1'b1;
      end else if (cmd_finish) begin
        in_flight <= 1'b0;
      end

      if (copy) begin
        live <= 1'b1;
      end else if (!req_sync) begin
        live <= 1'b0;
      end

      if (!req_sync) begin
        ack <= 1'b0;
      end else if (cmd_finish && live) begin
        ack <= 1'b1;
      end

      if (copy) begin
        ack_seq <= req_seq;
      end
    end
  end

  // Hold the command, then its read data
  always_ff @(posedge clk) begin
    if (copy) begin
      cmd_write <= req_write;
      cmd_space <= req_space;
      cmd_index <= req_index;
      command_data <= req_data;
    end else if (read_load) begin
      command_data <= read_data;
    end
  end

  assign cmd_data = command_data;
  assign ack_data = command_data;

  // Stretch the core reset so that the ring side sees even a one-cycle pulse
  always_ff @(posedge clk) begin
    if (core_reset) begin
      stretch <= 5'd31;
      core_reset_flag <= 1'b1;
    end else if (stretch != 5'd0) begin
      stretch <= stretch - 5'd1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

endmodule
