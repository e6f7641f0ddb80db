// Recirculation queue and slot maps

module lamoni_recirc_ctrl
  import lamoni_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         advance,
  input  logic                         command_valid,
  input  logic                         may_write,
  input  logic                         will_write,
  input  logic                         push_valid,
  input  slot_t                        push_slot,
  output logic                         read_enable,
  output slot_t                        read_slot,
  output logic                         write_bank,
  output logic [BUFFER_BANKS-1:0][5:0] write_index,
  output slot_t                        write_slot,
  output logic                         head_read,
  output slot_t                        head_read_slot
);

  localparam int POINTER_BITS = $clog2(BUFFER_SLOTS);

  slot_t                                   queue [BUFFER_SLOTS];
  logic [POINTER_BITS-1:0]                 write_pointer;
  logic [POINTER_BITS-1:0]                 read_pointer;
  logic [POINTER_BITS:0]                   queue_count;
  logic                                    queue_empty;
  logic                                    head_valid;
  slot_t                                   head_slot;
  logic                                    pop;
  logic                                    take;
  logic                                    queue_write;
  logic                                    queue_read;
  logic [BUFFER_BANKS-1:0][BANK_SLOTS-1:0] free_map;
  logic [BUFFER_BANKS-1:0][6:0]            free_count;
  logic [BUFFER_BANKS-1:0][5:0]            next_free;
  logic [BUFFER_BANKS-1:0]                 has_free;
  logic                                    more_free;
  logic                                    opposite_free;
  logic                                    allocate;
  logic                                    release_slot;
  logic [BUFFER_BANKS-1:0][BANK_SLOTS-1:0] released_map;
  logic [BUFFER_BANKS-1:0][BANK_SLOTS-1:0] allocated_map;
  logic [BUFFER_BANKS-1:0][6:0]            released_count;
  logic [BUFFER_BANKS-1:0]                 release_here;
  logic [BUFFER_BANKS-1:0]                 allocate_here;

  function automatic logic [5:0] lowest_free(input logic [BANK_SLOTS-1:0] map);
    lowest_free = 6'd0;
    for (int slot = BANK_SLOTS - 1; slot >= 0; slot--) begin
      if (map[slot]) begin
        lowest_free = 6'(slot);
      end
    end
  endfunction

  // Decide the head read
  // Leave the head unread when a pass in TEMPLATE may write and the other bank is full. The
  // write then goes to the head's bank.
  assign opposite_free = head_slot.bank ? has_free[0] : has_free[1];
  assign read_enable = head_valid & ~command_valid & ~(may_write & ~opposite_free);
  assign read_slot = head_slot;

  // Choose the write bank and its slot, taken from registers
  assign write_bank = read_enable ? ~head_slot.bank : more_free;
  assign write_index = next_free;
  assign write_slot.bank = write_bank;
  assign write_slot.index = next_free[write_bank];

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
  // The old slot is freed when its pass is admitted, one cycle after its control read. The
  // next free slot of each bank is found here for the next cycle, from the maps with and
  // without this cycle's allocation, so the late allocation only picks between them.
  assign allocate = advance & will_write;
  assign release_slot = advance & head_read;

  always_comb begin
    for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
      release_here[bank] = release_slot & (head_read_slot.bank == bank[0]);
      allocate_here[bank] = allocate & (write_bank == bank[0]);
      released_map[bank] = free_map[bank];
      if (release_here[bank]) begin
        released_map[bank][head_read_slot.index] = 1'b1;
      end
      allocated_map[bank] = released_map[bank];
      allocated_map[bank][next_free[bank]] = 1'b0;
      released_count[bank] = free_count[bank] + 7'(release_here[bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
        free_count[bank] <= 7'(BANK_SLOTS);
        next_free[bank] <= 6'd0;
        has_free[bank] <= 1'b1;
      end
      more_free <= 1'b0;
    end else begin
      for (int bank = 0; bank < BUFFER_BANKS; bank++) begin
        if (allocate_here[bank]) begin
          free_map[bank] <= allocated_map[bank];
          free_count[bank] <= released_count[bank] - 7'd1;
          next_free[bank] <= lowest_free(allocated_map[bank]);
          has_free[bank] <= released_count[bank] != 7'd1;
        end else begin
          free_map[bank] <= released_map[bank];
          free_count[bank] <= released_count[bank];
          next_free[bank] <= lowest_free(released_map[bank]);
          has_free[bank] <= released_count[bank] != 7'd0;
        end
      end
      if (allocate_here[0]) begin
        more_free <= released_count[1] > 7'(released_count[0] - 7'd1);
      end else if (allocate_here[1]) begin
        more_free <= 7'(released_count[1] - 7'd1) > released_count[0];
      end else begin
        more_free <= released_count[1] > released_count[0];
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
