// Pass control

module lamoni_pass_ctrl
  import lamoni_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     advance,

  input  logic                     admit_head,
  input  logic                     admit_command,
  input  logic                     admit_new,
  input  logic                     admit_drop,
  input  desc_t                    desc_head,
  input  logic [CONTROL_WIDTH-1:0] control_read_data,
  input  slot_t                    head_read_slot,
  input  logic [31:0]              admit_read_data,
  input  logic                     head_read,
  input  logic                     command_valid,
  input  logic                     desc_valid,

  input  logic                     command_write,
  input  logic [1:0]               command_space,
  input  logic [10:0]              command_index,
  output logic                     command_take,
  output logic                     read_load,
  output logic [255:0]             read_data,
  output logic                     command_finish,

  output logic                     chain_enable,
  output logic                     chain_write,
  output logic                     chain_lookup,
  output logic [10:0]              chain_address,
  input  chain_entry_t             chain_entry,
  input  logic [6:0]               parity_errors,

  output logic                     template_command,
  output logic                     template_half,
  output logic                     layer_load,
  input  logic [511:0]             pair_data,

  input  logic [3:0][15:0]         mtu,
  input  logic [7:0]               stack_budget,
  input  logic [3:0]               pass_limit,
  output logic                     template_register_write,
  output logic                     exit_register_write,
  input  logic [31:0]              template_read_data,
  input  logic [31:0]              exit_read_data,
  output logic                     count_valid,
  output logic                     count_drop,
  output logic [2:0]               count_cause,
  output logic                     count_frag,

  output logic                     may_write,
  output logic                     will_write,
  input  slot_t                    write_slot,
  output logic [CONTROL_WIDTH-1:0] control_write_data,
  output logic                     stack_read,
  output slot_t                    stack_read_slot,
  output logic                     stack_write,
  output slot_t                    stack_write_slot,
  output logic                     push_valid,
  output slot_t                    push_slot,

  output logic [6:0]               layer_len,
  output logic [15:0]              inner,
  output logic                     ip_en,
  output logic [5:0]               ip_off,
  output logic [IP_POSITIONS-1:0]  ip_position,
  output logic                     udp_en,
  output logic [5:0]               udp_off,
  output logic                     fixup_load,

  output logic                     select_load,
  output logic                     select_recirc,
  output logic                     select_bank,
  output logic [6:0]               select_len,
  output logic                     shift1_load,
  output logic                     shift2_load,

  output logic                     exit_finished,
  output logic                     exit_counted,
  output logic [4:0]               exit_port,
  output desc_t                    exit_desc,
  output logic                     next_finished
);

  desc_t                   control_word;
  logic                    admit_grant;
  pass_t                   admit_next;
  logic                    admit_valid;
  pass_t                   admit_pass;
  logic                    admit_clock;

  logic                    chain_valid;
  pass_t                   chain_pass;
  chain_entry_t            chain_stage_entry;
  logic [15:0]             chain_inner;
  logic [6:0]              chain_parity_errors;
  logic [IP_POSITIONS-1:0] chain_ip_position;
  logic                    chain_clock;

  logic                    check_drop;
  logic                    check_frag;
  logic [2:0]              check_cause;
  logic [7:0]              new_stack_len;
  logic [7:0]              pushed_stack_len;
  logic [6:0]              check_push_len;
  logic                    template_packet;
  desc_t                   control_next;
  pass_t                   template_next;
  logic                    template_valid;
  pass_t                   template_pass;
  logic [6:0]              template_push_len;
  logic                    template_clock;

  logic                    fixup_valid;
  pass_t                   fixup_pass;
  logic                    fixup_clock;

  logic                    shift1_valid;
  pass_t                   shift1_pass;
  logic                    shift1_clock;

  logic                    shift2_valid;
  pass_t                   shift2_pass;
  logic                    shift2_clock;

  logic                    admit_read;
  logic                    chain_read;
  logic                    template_read;
  logic                    template_table_read;
  logic                    exit_read;
  logic                    exit_register;
  logic                    template_space;

  // Advance the stage valids
  always_ff @(posedge clk) begin
    if (rst) begin
      admit_valid <= 1'b0;
      chain_valid <= 1'b0;
      template_valid <= 1'b0;
      fixup_valid <= 1'b0;
      shift1_valid <= 1'b0;
      shift2_valid <= 1'b0;
    end else if (advance) begin
      admit_valid <= admit_grant;
      chain_valid <= admit_valid;
      template_valid <= chain_valid;
      fixup_valid <= template_valid;
      shift1_valid <= fixup_valid;
      shift2_valid <= shift1_valid;
    end
  end

  // Form the pass in ADMIT
  assign control_word = control_read_data[DESC_WIDTH-1:0];
  assign admit_grant = admit_head | admit_command | admit_new | admit_drop;

  always_comb begin
    admit_next = '0;
    if (admit_head) begin
      admit_next.meta = control_word.meta;
      admit_next.pkt_len = control_word.pkt_len;
      admit_next.port = control_word.port;
      admit_next.entry = control_word.entry;
      admit_next.stack_len = control_word.stack_len;
      admit_next.passes = control_word.passes + 4'd1;
      admit_next.counted = 1'b1;
      admit_next.recirc = 1'b1;
      admit_next.old_slot = head_read_slot;
    end else if (admit_command) begin
      admit_next.command = 1'b1;
    end else begin
      admit_next.meta = desc_head.meta;
      admit_next.pkt_len = desc_head.pkt_len;
      admit_next.port = desc_head.port;
      admit_next.entry = desc_head.entry;
      admit_next.passes = 4'd1;
      admit_next.counted = admit_new;
      admit_next.drop = admit_drop;
      admit_next.cause = admit_drop ? CAUSE_PORT_LIMIT : 3'd0;
      admit_next.finished = admit_drop;
    end
  end

  lamoni_clock_gate u_admit_gate (
    .clk        (clk),
    .enable     (admit_grant),
    .test_enable(scan_en),
    .gated_clk  (admit_clock)
  );

  always_ff @(posedge admit_clock) begin
    admit_pass <= admit_next;
  end

  // Address the chain table in ADMIT
  // Read for the candidate that would win, before the port limit, the credits and the hold
  // are known. A read whose pass is not admitted is never used.
  assign command_take = admit_command;
  assign chain_enable = head_read | (command_valid ? command_space == SPACE_CHAIN : desc_valid);
  assign chain_write = admit_command & command_write & (command_space == SPACE_CHAIN);
  assign chain_lookup = head_read | ~command_valid;

  always_comb begin
    if (head_read) begin
      chain_address = control_word.entry;
    end else if (command_valid) begin
      chain_address = command_index;
    end else begin
      chain_address = desc_head.entry;
    end
  end

  // Serve a ring command at the template table
  // A lookup addresses the template straight from the chain entry in lamoni_template.
  assign template_space = (command_space == SPACE_TEMPLATE_LOW) | (command_space == SPACE_TEMPLATE_HIGH);
  assign template_command = admit_valid & admit_pass.command & template_space;
  assign template_half = command_space == SPACE_TEMPLATE_HIGH;

  lamoni_clock_gate u_chain_gate (
    .clk        (clk),
    .enable     (advance & admit_valid),
    .test_enable(scan_en),
    .gated_clk  (chain_clock)
  );

  // Register the entry, its byte parity and its IPv4 header position in CHAIN
  always_ff @(posedge chain_clock) begin
    chain_pass <= admit_pass;
    chain_stage_entry <= chain_entry;
    chain_parity_errors <= parity_errors;
    chain_inner <= {2'b00, admit_pass.pkt_len} + {8'd0, admit_pass.stack_len};
    for (int offset = 0; offset < IP_POSITIONS; offset++) begin
      chain_ip_position[offset] <= chain_entry.ip_off == 6'(offset);
    end
  end

  // Run the checks in TEMPLATE
  lamoni_check u_check (
    .entry           (chain_stage_entry),
    .marked          (chain_pass.drop),
    .parity_errors   (chain_parity_errors),
    .stack_len       (chain_pass.stack_len),
    .inner           (chain_inner),
    .passes          (chain_pass.passes),
    .stack_budget    (stack_budget),
    .mtu             (mtu),
    .pass_limit      (pass_limit),
    .drop            (check_drop),
    .frag            (check_frag),
    .cause           (check_cause),
    .new_stack_len   (new_stack_len),
    .pushed_stack_len(pushed_stack_len),
    .push_len        (check_push_len)
  );

  // Write the control word of a pass that may continue
  // The write and the head read decision use may_write, which keeps the checks out of the
  // control macro's inputs. Only will_write takes the slot, so a pass that the checks end
  // leaves a stale word in a free slot and costs at most one unread head.
  assign template_packet = chain_valid & ~chain_pass.command;
  assign may_write = template_packet & ~chain_pass.drop & chain_stage_entry.next_valid;
  assign will_write = may_write & ~check_drop & ~check_frag;
  assign layer_load = advance & template_packet & ~chain_pass.drop;

  always_comb begin
    control_next = '0;
    control_next.meta = chain_pass.meta;
    control_next.pkt_len = chain_pass.pkt_len;
    control_next.port = chain_pass.port;
    control_next.entry = chain_stage_entry.next;
    control_next.stack_len = pushed_stack_len;
    control_next.passes = chain_pass.passes;
  end

  assign control_write_data = {{(CONTROL_WIDTH - DESC_WIDTH){1'b0}}, control_next};

  // Record the marks and the new slot
  always_comb begin
    template_next = chain_pass;
    template_next.stack_len = new_stack_len;
    template_next.new_slot = write_slot;
    if (check_drop || check_frag) begin
      template_next.drop = check_drop;
      template_next.frag = check_frag;
      template_next.cause = check_cause;
    end
    template_next.finished = chain_pass.drop | check_drop | check_frag | ~chain_stage_entry.next_valid;
  end

  lamoni_clock_gate u_template_gate (
    .clk        (clk),
    .enable     (advance & chain_valid),
    .test_enable(scan_en),
    .gated_clk  (template_clock)
  );

  always_ff @(posedge template_clock) begin
    template_pass <= template_next;
    template_push_len <= check_push_len;
  end

  // Prepare the fix-up from the entry in TEMPLATE
  assign layer_len = chain_stage_entry.layer_len;
  assign inner = chain_inner;
  assign ip_en = chain_stage_entry.ip_en;
  assign ip_off = chain_stage_entry.ip_off;
  assign ip_position = chain_ip_position;
  assign udp_en = chain_stage_entry.udp_en;
  assign udp_off = chain_stage_entry.udp_off;

  // Read the old stack of a recirculating pass in FIXUP
  assign fixup_load = advance & template_valid & ~template_pass.command;
  assign stack_read = template_valid & ~template_pass.command & template_pass.recirc;
  assign stack_read_slot = template_pass.old_slot;

  // Set up the shifter's selects in FIXUP
  assign select_load = advance & template_valid;
  assign select_recirc = template_pass.recirc;
  assign select_bank = template_pass.old_slot.bank;
  assign select_len = template_push_len;

  lamoni_clock_gate u_fixup_gate (
    .clk        (clk),
    .enable     (advance & template_valid),
    .test_enable(scan_en),
    .gated_clk  (fixup_clock)
  );

  always_ff @(posedge fixup_clock) begin
    fixup_pass <= template_pass;
  end

  // Carry the pass through SHIFT1 and SHIFT2
  assign shift1_load = advance & fixup_valid & ~fixup_pass.command;
  assign shift2_load = advance & shift1_valid & ~shift1_pass.command;

  lamoni_clock_gate u_shift1_gate (
    .clk        (clk),
    .enable     (advance & fixup_valid),
    .test_enable(scan_en),
    .gated_clk  (shift1_clock)
  );

  always_ff @(posedge shift1_clock) begin
    shift1_pass <= fixup_pass;
  end

  lamoni_clock_gate u_shift2_gate (
    .clk        (clk),
    .enable     (advance & shift1_valid),
    .test_enable(scan_en),
    .gated_clk  (shift2_clock)
  );

  always_ff @(posedge shift2_clock) begin
    shift2_pass <= shift1_pass;
  end

  // Write the stack of a continuing pass and queue its slot
  assign stack_write = shift2_valid & ~shift2_pass.command & ~shift2_pass.finished;
  assign stack_write_slot = shift2_pass.new_slot;
  assign push_valid = advance & stack_write;
  assign push_slot = shift2_pass.new_slot;

  // Offer a finished pass to the output buffer
  assign exit_finished = shift2_valid & ~shift2_pass.command & shift2_pass.finished;
  assign exit_counted = shift2_pass.counted;
  assign exit_port = shift2_pass.port;
  assign next_finished = shift1_valid & ~shift1_pass.command & shift1_pass.finished;

  always_comb begin
    exit_desc = '0;
    exit_desc.meta = shift2_pass.meta;
    exit_desc.cause = shift2_pass.cause;
    exit_desc.frag = shift2_pass.frag;
    exit_desc.drop = shift2_pass.drop;
    exit_desc.passes = shift2_pass.passes;
    exit_desc.stack_len = shift2_pass.stack_len;
    exit_desc.pkt_len = shift2_pass.pkt_len;
    exit_desc.port = shift2_pass.port;
    exit_desc.entry = shift2_pass.entry;
  end

  // Count drops and fragment marks as packets enter the output buffer
  assign count_valid = advance & exit_finished;
  assign count_drop = shift2_pass.drop;
  assign count_cause = shift2_pass.cause;
  assign count_frag = shift2_pass.frag;

  // Serve ring commands at the stage of each table
  assign exit_register = ~admit_register({3'b000, command_index[7:0]}) & ~template_register({3'b000, command_index[7:0]});
  assign admit_read = admit_command & ~command_write & (command_space == SPACE_REGISTERS) & admit_register({3'b000, command_index[7:0]});
  assign chain_read = advance & admit_valid & admit_pass.command & ~command_write & (command_space == SPACE_CHAIN);
  assign template_read = advance & chain_valid & chain_pass.command & ~command_write & (command_space == SPACE_REGISTERS) & template_register({3'b000, command_index[7:0]});
  assign template_table_read = advance & chain_valid & chain_pass.command & ~command_write & template_space;
  assign exit_read = advance & shift2_valid & shift2_pass.command & ~command_write & (command_space == SPACE_REGISTERS) & exit_register;
  assign template_register_write = advance & chain_valid & chain_pass.command & command_write & (command_space == SPACE_REGISTERS) & template_register({3'b000, command_index[7:0]});
  assign exit_register_write = advance & shift2_valid & shift2_pass.command & command_write & (command_space == SPACE_REGISTERS) & exit_register;
  assign command_finish = advance & shift2_valid & shift2_pass.command;
  assign read_load = admit_read | chain_read | template_read | template_table_read | exit_read;

  always_comb begin
    read_data = '0;
    if (admit_read) begin
      read_data[31:0] = admit_read_data;
    end else if (chain_read) begin
      read_data[63:0] = chain_entry;
    end else if (template_read) begin
      read_data[31:0] = template_read_data;
    end else if (template_table_read) begin
      read_data = template_half ? pair_data[511:256] : pair_data[255:0];
    end else if (exit_read) begin
      read_data[31:0] = exit_read_data;
    end
  end

endmodule
