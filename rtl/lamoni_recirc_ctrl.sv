// Recirculation queue and slot maps

module lamoni_recirc_ctrl
  import lamoni_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  advance,
  input  logic  command_valid,
  input  logic  may_write,
  input  logic  will_write,
  input  logic  push_valid,
  input  slot_t push_slot,
  output logic  read_enable,
  output slot_t read_slot,
  output slot_t write_slot,
  output logic  head_read,
  output slot_t head_read_slot
);

  localparam int POINTER_BITS = $clog2(BUFFER_SLOTS);

  slot_t                              queue [BUFFER_SLOTS];
  logic [POINTER_BITS-1:0]            write_pointer;
  logic [POINTER_BITS-1:0]            read_pointer;
  logic [POINTER_BITS:0]              queue_count;
  logic                               queue_empty;
  logic                               head_valid;
  slot_t                              head_slot;
  logic                               pop;
  logic                               take;
  logic                               queue_write;
  logic                               queue_read;
  logic [BUFFER_BANKS-1:0][BANK_SLOTS-1:0] free_map;
  logic [BUFFER_BANKS-1:0][6:0]       free_count;
  logic [BUFFER_BANKS-1:0][5:0]       first_free;
  logic                               opposite_free;
  logic                               write_bank;
  logic                               allocate;
  logic                               release_slot;

  // Find the lowest free slot of each bank
  always_comb begin
    for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
      first_free[bank] = 6'd0;
      for (int slot = BANK_SLOTS - 1; slot >= 0; slot--) begin
        if (free_map[bank][slot]) begin
          first_free[bank] = 6'(slot);
        end
      end
    end
  end

  // Decide the head read
  // Leave the head unread when a pass in TEMPLATE may write and the other bank is full. The
  // write then goes to the head's bank.
  assign opposite_free = head_slot.bank ? (free_count[0] != 7'd0) : (free_count[1] != 7'd0);
  assign read_enable = head_valid & ~command_valid & ~(may_write & ~opposite_free);
  assign read_slot = head_slot;

  // Choose the write bank
  assign write_bank = read_enable ? ~head_slot.bank : (free_count[1] > free_count[0]);
  assign write_slot.bank = write_bank;
  assign write_slot.index = first_free[write_bank];

  // Register the head read for ADMIT
  always_ff @(posedge clk) begin
    if (rst) begin
      head_read <= 1'b0;
      head_read_slot <= '0;
    end else if (advance) begin
      head_read <= read_enable;
      head_read_slot <= head_slot;
    end
  end

  // Update the slot maps
  // The old slot is freed when its pass is admitted, one cycle after its control read.
  assign allocate = advance & will_write;
  assign release_slot = advance & head_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
        free_count[bank] <= 7'(BANK_SLOTS);
      end
    end else begin
      for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
        if (allocate && write_bank == bank[0]) begin
          free_map[bank][write_slot.index] <= 1'b0;
        end
        if (release_slot && head_read_slot.bank == bank[0]) begin
          free_map[bank][head_read_slot.index] <= 1'b1;
        end
        if (allocate && write_bank == bank[0] && !(release_slot && head_read_slot.bank == bank[0])) begin
          free_count[bank] <= free_count[bank] - 7'd1;
        end else if (release_slot && head_read_slot.bank == bank[0] && !(allocate && write_bank == bank[0])) begin
          free_count[bank] <= free_count[bank] + 7'd1;
        end
      end
    end
  end

  // Move slots through the queue
  // Keep the head in a register of its own to keep the queue's read mux out of the macro
  // address path.
  assign pop = advance & read_enable;
  assign take = ~head_valid | pop;
  assign queue_empty = queue_count == '0;
  assign queue_read = take & ~queue_empty;
  assign queue_write = push_valid & ~(take & queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_slot <= '0;
    end else if (take) begin
      if (!queue_empty) begin
        head_valid <= 1'b1;
        head_slot <= queue[read_pointer];
      end else begin
        head_valid <= push_valid;
        head_slot <= push_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (queue_write && !queue_read) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_read && !queue_write) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_write) begin
      queue[write_pointer] <= push_slot;
    end
  end

endmodule
