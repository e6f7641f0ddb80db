// Register ring node

module lamoni_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [31:0]  ring_out_data,
  input  logic [1:0]   ring_node_id,
  output logic         req,
  output logic         req_seq,
  output logic         req_write,
  output logic [1:0]   req_space,
  output logic [10:0]  req_index,
  output logic [255:0] req_data,
  output logic         ring_reset_flag,
  input  logic         ack,
  input  logic         ack_seq,
  input  logic [255:0] ack_data,
  input  logic         core_reset_flag
);

  typedef enum logic [1:0] {
    FRAME_FORWARD,
    FRAME_TAKE,
    FRAME_DISCARD
  } frame_mode_t;

  typedef enum logic [2:0] {
    COMMAND_IDLE,
    COMMAND_START,
    COMMAND_WAIT,
    COMMAND_CONFIRM,
    COMMAND_RESPOND,
    COMMAND_SEND
  } command_state_t;

  function automatic logic [3:0] data_words(input logic [2:0] space);
    case (space)
      3'd0: data_words = 4'd1;
      3'd1: data_words = 4'd2;
      3'd2, 3'd3: data_words = 4'd8;
      default: data_words = 4'd0;
    endcase
  endfunction

  logic           ack_sync;
  logic           ack_seq_sync;
  logic           core_reset_sync;
  logic           in_frame;
  frame_mode_t    frame_mode;
  frame_mode_t    header_mode;
  frame_mode_t    word_mode;
  logic [3:0]     words_left;
  logic [3:0]     header_words;
  logic [2:0]     word_index;
  logic [1:0]     command_node;
  logic           command_write;
  logic [2:0]     command_space;
  logic [23:0]    command_index;
  logic [255:0]   data;
  command_state_t command_state;
  logic           done;
  logic [7:0]     timer;
  logic           header_word;
  logic           last_word;
  logic           command_complete;
  logic           acknowledged;
  logic           timed_out;
  logic           output_free;
  logic           forward_word;
  logic           response_word;
  logic [31:0]    response_data;
  logic [2:0]     last_data_index;
  logic           response_has_data;

  // Synchronize the core's handshake and reset state
  lamoni_sync #(
    .WIDTH(3)
  ) u_sync (
    .clk(ring_clk),
    .rst(ring_rst),
    .d  ({core_reset_flag, ack_seq, ack}),
    .q  ({core_reset_sync, ack_seq_sync, ack_sync})
  );

  // Decode the word at the input
  assign header_word = ring_in_valid && !in_frame;
  assign header_words = (ring_in_data[29] ? (!ring_in_data[28] && ring_in_data[27]) : ring_in_data[28])
                        ? data_words(ring_in_data[26:24]) : 4'd0;

  always_comb begin
    if (ring_rst || command_state == COMMAND_SEND) begin
      header_mode = FRAME_DISCARD;
    end else if (!ring_in_data[29] && ring_in_data[31:30] == ring_node_id) begin
      header_mode = (command_state == COMMAND_IDLE) ? FRAME_TAKE : FRAME_DISCARD;
    end else begin
      header_mode = FRAME_FORWARD;
    end
  end

  assign word_mode = header_word ? header_mode : (ring_rst ? FRAME_DISCARD : frame_mode);
  assign last_word = header_word ? (header_words == 4'd0) : (words_left == 4'd1);
  assign command_complete = ring_in_valid && last_word && word_mode == FRAME_TAKE;

  // Track frames. Clear the frame in ring_rst, so that the first valid word after a reset is a
  // header even when a header was sampled at the last reset edge.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || !ring_in_valid) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= !last_word;
    end
    if (ring_in_valid) begin
      frame_mode <= word_mode;
      words_left <= header_word ? header_words : words_left - 4'd1;
    end
  end

  // Capture a command for this node
  always_ff @(posedge ring_clk) begin
    if (header_word && header_mode == FRAME_TAKE) begin
      command_node <= ring_in_data[31:30];
      command_write <= ring_in_data[28];
      command_space <= ring_in_data[26:24];
      command_index <= ring_in_data[23:0];
    end
  end

  assign req_write = command_write;
  assign req_space = command_space[1:0];
  assign req_index = command_index[10:0];
  assign req_data = data;

  // Check the core's acknowledge and the time-out
  assign acknowledged = ack_sync && ack_seq_sync == req_seq;
  assign timed_out = timer == 8'hFF;

  // Step the command
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      command_state <= COMMAND_IDLE;
      req <= 1'b0;
      req_seq <= 1'b0;
      done <= 1'b0;
      timer <= 8'd0;
    end else begin
      case (command_state)
        COMMAND_IDLE: begin
          timer <= 8'd0;
          if (command_complete) begin
            command_state <= COMMAND_START;
          end
        end
        COMMAND_START: begin
          timer <= timer + 8'd1;
          if (command_space[2] || core_reset_sync || timed_out) begin
            done <= 1'b0;
            command_state <= COMMAND_RESPOND;
          end else if (!ack_sync) begin
            req <= 1'b1;
            req_seq <= !req_seq;
            command_state <= COMMAND_WAIT;
          end
        end
        COMMAND_WAIT: begin
          timer <= timer + 8'd1;
          if (core_reset_sync || timed_out) begin
            req <= 1'b0;
            done <= 1'b0;
            command_state <= COMMAND_RESPOND;
          end else if (acknowledged) begin
            req <= 1'b0;
            command_state <= COMMAND_CONFIRM;
          end
        end
        COMMAND_CONFIRM: begin
          done <= acknowledged && !core_reset_sync;
          command_state <= COMMAND_RESPOND;
        end
        COMMAND_RESPOND: begin
          if (output_free) begin
            command_state <= response_has_data ? COMMAND_SEND : COMMAND_IDLE;
          end
        end
        COMMAND_SEND: begin
          if (word_index == last_data_index) begin
            command_state <= COMMAND_IDLE;
          end
        end
        default: begin
          command_state <= COMMAND_IDLE;
        end
      endcase
    end
  end

  // Assemble the data words, and later the read data.
  // The read data is copied at the edge at which req falls, so req_data never changes while
  // req is high.
  always_ff @(posedge ring_clk) begin
    if (command_state == COMMAND_WAIT && acknowledged && !core_reset_sync && !timed_out) begin
      data <= ack_data;
    end else if (ring_in_valid && !header_word && word_mode == FRAME_TAKE) begin
      // Write each word with a constant select. Yosys turns a variable-base select on the left
      // into a negative-base one, which its simulation model reads as zero.
      for (int word = 0; word < 8; word++) begin
        if (word_index == 3'(word)) begin
          data[32*word +: 32] <= ring_in_data;
        end
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (command_state == COMMAND_SEND) begin
      word_index <= word_index + 3'd1;
    end else if (command_state == COMMAND_RESPOND || header_word) begin
      word_index <= 3'd0;
    end else if (ring_in_valid && word_mode == FRAME_TAKE) begin
      word_index <= word_index + 3'd1;
    end
  end

  // Send the response when the output is free
  assign output_free = !ring_in_valid && !in_frame;
  assign response_has_data = !command_write && done;
  assign last_data_index = 3'(data_words(command_space) - 4'd1);
  assign response_word = (command_state == COMMAND_RESPOND && output_free) || command_state == COMMAND_SEND;
  assign response_data = command_state == COMMAND_SEND ? data[32*word_index +: 32]
                         : {command_node, 1'b1, command_write, done, command_space, command_index};

  // Forward other frames one cycle later
  assign forward_word = ring_in_valid && word_mode == FRAME_FORWARD;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward_word || response_word;
    end
    ring_out_data <= response_word ? response_data : ring_in_data;
  end

  // Flag the ring reset to the core
  always_ff @(posedge ring_clk) begin
    ring_reset_flag <= ring_rst;
  end

endmodule
