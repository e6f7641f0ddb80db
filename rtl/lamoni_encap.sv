// Tunnel encapsulation unit

module lamoni_encap
  import lamoni_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [DESC_WIDTH-1:0]  in_desc,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [STACK_WIDTH-1:0] out_stack,
  output logic [DESC_WIDTH-1:0]  out_desc,
  input  logic                   ring_clk,
  input  logic                   ring_rst,
  input  logic                   ring_in_valid,
  input  logic [31:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [31:0]            ring_out_data,
  input  logic [1:0]             ring_node_id,
  input  logic                   scan_en,
  input  logic [23:0]            scan_in,
  output logic [23:0]            scan_out
);

  logic                         core_reset;
  logic                         hold;
  logic                         advance;

  logic                         desc_valid;
  desc_t                        desc_head;
  logic                         admit_head;
  logic                         admit_command;
  logic                         admit_new;
  logic                         admit_drop;
  logic [31:0]                  admit_read_data;

  logic                         ring_req;
  logic                         ring_req_seq;
  logic                         ring_req_write;
  logic [1:0]                   ring_req_space;
  logic [10:0]                  ring_req_index;
  logic [255:0]                 ring_req_data;
  logic                         ring_reset_flag;
  logic                         ring_ack;
  logic                         ring_ack_seq;
  logic [255:0]                 ring_ack_data;
  logic                         core_reset_flag;
  logic                         command_valid;
  logic                         command_write;
  logic [1:0]                   command_space;
  logic [10:0]                  command_index;
  logic [10:0]                  register_index;
  logic [255:0]                 command_data;
  logic                         command_take;
  logic                         read_load;
  logic [255:0]                 read_data;
  logic                         command_finish;

  logic                         chain_enable;
  logic                         chain_write;
  logic                         chain_lookup;
  logic [10:0]                  chain_address;
  chain_entry_t                 chain_entry;
  logic [6:0]                   parity_errors;
  logic                         lookup_valid;
  logic [8:0]                   template_pointer;

  logic                         template_command;
  logic                         template_half;
  logic                         layer_load;
  logic [511:0]                 pair_data;
  logic [LAYER_WIDTH-1:0]       template_layer;

  logic [3:0][15:0]             mtu;
  logic [7:0]                   stack_budget;
  logic [3:0]                   pass_limit;
  logic                         template_register_write;
  logic                         exit_register_write;
  logic [31:0]                  template_read_data;
  logic [31:0]                  exit_read_data;
  logic                         count_valid;
  logic                         count_drop;
  logic [2:0]                   count_cause;
  logic                         count_frag;

  logic                         may_write;
  logic                         will_write;
  logic                         control_read;
  slot_t                        control_read_slot;
  logic                         write_bank;
  logic [BUFFER_BANKS-1:0][5:0] write_index;
  slot_t                        write_slot;
  logic                         head_read;
  slot_t                        head_read_slot;
  logic [CONTROL_WIDTH-1:0]     control_write_data;
  logic [CONTROL_WIDTH-1:0]     control_read_data;
  logic                         stack_read;
  slot_t                        stack_read_slot;
  logic                         stack_write;
  slot_t                        stack_write_slot;
  logic [STACK_WIDTH-1:0]       stack_bank0;
  logic [STACK_WIDTH-1:0]       stack_bank1;
  logic                         push_valid;
  slot_t                        push_slot;

  logic                         fixup_load;
  logic [6:0]                   layer_len;
  logic [15:0]                  inner;
  logic                         ip_en;
  logic [5:0]                   ip_off;
  logic [IP_POSITIONS-1:0]      ip_position;
  logic                         udp_en;
  logic [5:0]                   udp_off;
  logic [LAYER_WIDTH-1:0]       fixup_layer;

  logic                         select_load;
  logic                         select_recirc;
  logic                         select_bank;
  logic [6:0]                   select_len;
  logic                         shift1_load;
  logic                         shift2_load;
  logic [STACK_WIDTH-1:0]       exit_stack;

  logic                         exit_finished;
  logic                         exit_counted;
  logic [4:0]                   exit_port;
  desc_t                        exit_desc;
  logic                         next_finished;
  logic                         release_valid;
  logic [4:0]                   release_port;

  // Register the core reset
  always_ff @(posedge clk) begin
    core_reset <= rst;
  end

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

  assign advance = ~hold;

  // Decode registers on the low index byte, so that higher index bits alias
  assign register_index = {3'b000, command_index[7:0]};

  // Take descriptors
  lamoni_input u_input (
    .clk       (clk),
    .rst       (rst),
    .core_reset(core_reset),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_desc   (in_desc),
    .pop       (admit_new | admit_drop),
    .head_valid(desc_valid),
    .head_desc (desc_head)
  );

  // Admit one pass per cycle
  lamoni_admit u_admit (
    .clk          (clk),
    .rst          (core_reset),
    .advance      (advance),
    .head_read    (head_read),
    .command_valid(command_valid),
    .command_write(command_write),
    .command_space(command_space),
    .command_index(register_index),
    .command_data (command_data[7:0]),
    .desc_valid   (desc_valid),
    .desc_port    (desc_head.port),
    .release_valid(release_valid),
    .release_port (release_port),
    .admit_head   (admit_head),
    .admit_command(admit_command),
    .admit_new    (admit_new),
    .admit_drop   (admit_drop),
    .read_data    (admit_read_data)
  );

  // Carry passes through the stages
  lamoni_pass_ctrl u_pass_ctrl (
    .clk                    (clk),
    .rst                    (core_reset),
    .scan_en                (scan_en),
    .advance                (advance),
    .admit_head             (admit_head),
    .admit_command          (admit_command),
    .admit_new              (admit_new),
    .admit_drop             (admit_drop),
    .desc_head              (desc_head),
    .control_read_data      (control_read_data),
    .head_read_slot         (head_read_slot),
    .admit_read_data        (admit_read_data),
    .head_read              (head_read),
    .command_valid          (command_valid),
    .desc_valid             (desc_valid),
    .command_write          (command_write),
    .command_space          (command_space),
    .command_index          (command_index),
    .command_take           (command_take),
    .read_load              (read_load),
    .read_data              (read_data),
    .command_finish         (command_finish),
    .chain_enable           (chain_enable),
    .chain_write            (chain_write),
    .chain_lookup           (chain_lookup),
    .chain_address          (chain_address),
    .chain_entry            (chain_entry),
    .parity_errors          (parity_errors),
    .template_command       (template_command),
    .template_half          (template_half),
    .layer_load             (layer_load),
    .pair_data              (pair_data),
    .mtu                    (mtu),
    .stack_budget           (stack_budget),
    .pass_limit             (pass_limit),
    .template_register_write(template_register_write),
    .exit_register_write    (exit_register_write),
    .template_read_data     (template_read_data),
    .exit_read_data         (exit_read_data),
    .count_valid            (count_valid),
    .count_drop             (count_drop),
    .count_cause            (count_cause),
    .count_frag             (count_frag),
    .may_write              (may_write),
    .will_write             (will_write),
    .write_slot             (write_slot),
    .control_write_data     (control_write_data),
    .stack_read             (stack_read),
    .stack_read_slot        (stack_read_slot),
    .stack_write            (stack_write),
    .stack_write_slot       (stack_write_slot),
    .push_valid             (push_valid),
    .push_slot              (push_slot),
    .layer_len              (layer_len),
    .inner                  (inner),
    .ip_en                  (ip_en),
    .ip_off                 (ip_off),
    .ip_position            (ip_position),
    .udp_en                 (udp_en),
    .udp_off                (udp_off),
    .fixup_load             (fixup_load),
    .select_load            (select_load),
    .select_recirc          (select_recirc),
    .select_bank            (select_bank),
    .select_len             (select_len),
    .shift1_load            (shift1_load),
    .shift2_load            (shift2_load),
    .exit_finished          (exit_finished),
    .exit_counted           (exit_counted),
    .exit_port              (exit_port),
    .exit_desc              (exit_desc),
    .next_finished          (next_finished)
  );

  // Read the chain table in ADMIT
  lamoni_chain u_chain (
    .clk             (clk),
    .rst             (core_reset),
    .hold            (hold),
    .enable          (chain_enable),
    .write           (chain_write),
    .lookup          (chain_lookup),
    .address         (chain_address),
    .write_data      (command_data[63:0]),
    .entry           (chain_entry),
    .parity_errors   (parity_errors),
    .lookup_valid    (lookup_valid),
    .template_pointer(template_pointer)
  );

  // Read the template table in CHAIN
  lamoni_template u_template (
    .clk           (clk),
    .rst           (core_reset),
    .hold          (hold),
    .scan_en       (scan_en),
    .lookup_valid  (lookup_valid),
    .pointer       (template_pointer),
    .command_enable(template_command),
    .command_write (command_write),
    .command_half  (template_half),
    .command_index (command_index[8:0]),
    .write_data    (command_data),
    .layer_load    (layer_load),
    .pair_data     (pair_data),
    .layer         (template_layer)
  );

  // Keep limits and counters
  lamoni_regs u_regs (
    .clk               (clk),
    .rst               (core_reset),
    .template_write    (template_register_write),
    .exit_write        (exit_register_write),
    .index             (register_index),
    .write_data        (command_data[31:0]),
    .count_valid       (count_valid),
    .count_drop        (count_drop),
    .count_cause       (count_cause),
    .count_frag        (count_frag),
    .mtu               (mtu),
    .stack_budget      (stack_budget),
    .pass_limit        (pass_limit),
    .template_read_data(template_read_data),
    .exit_read_data    (exit_read_data)
  );

  // Queue recirculating slots
  lamoni_recirc_ctrl u_recirc_ctrl (
    .clk           (clk),
    .rst           (core_reset),
    .advance       (advance),
    .command_valid (command_valid),
    .may_write     (may_write),
    .will_write    (will_write),
    .push_valid    (push_valid),
    .push_slot     (push_slot),
    .read_enable   (control_read),
    .read_slot     (control_read_slot),
    .write_bank    (write_bank),
    .write_index   (write_index),
    .write_slot    (write_slot),
    .head_read     (head_read),
    .head_read_slot(head_read_slot)
  );

  lamoni_recirc_buf u_recirc_buf (
    .clk                (clk),
    .rst                (core_reset),
    .hold               (hold),
    .control_read       (control_read),
    .control_read_slot  (control_read_slot),
    .control_write      (may_write),
    .control_write_bank (write_bank),
    .control_write_index(write_index),
    .control_write_data (control_write_data),
    .control_select     (head_read_slot.bank),
    .control_read_data  (control_read_data),
    .stack_read         (stack_read),
    .stack_read_slot    (stack_read_slot),
    .stack_write        (stack_write),
    .stack_write_slot   (stack_write_slot),
    .stack_write_data   (exit_stack),
    .stack_bank0        (stack_bank0),
    .stack_bank1        (stack_bank1)
  );

  // Insert the length fields and checksum
  lamoni_fixup u_fixup (
    .clk          (clk),
    .test_enable  (scan_en),
    .prepare      (layer_load),
    .template_data(pair_data[LAYER_WIDTH-1:0]),
    .layer_len    (layer_len),
    .inner        (inner),
    .ip_en        (ip_en),
    .ip_off       (ip_off),
    .ip_position  (ip_position),
    .udp_en       (udp_en),
    .udp_off      (udp_off),
    .load         (fixup_load),
    .layer_in     (template_layer),
    .layer_out    (fixup_layer)
  );

  // Push the layer onto the stack
  lamoni_shifter u_shifter (
    .clk        (clk),
    .test_enable(scan_en),
    .select_load(select_load),
    .recirc     (select_recirc),
    .old_bank   (select_bank),
    .push_len   (select_len),
    .load1      (shift1_load),
    .load2      (shift2_load),
    .stack_bank0(stack_bank0),
    .stack_bank1(stack_bank1),
    .layer_in   (fixup_layer),
    .stack_out  (exit_stack)
  );

  // Hand finished packets to the deparser
  lamoni_exit u_exit (
    .clk          (clk),
    .rst          (rst),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .exit_finished(exit_finished),
    .exit_counted (exit_counted),
    .exit_port    (exit_port),
    .exit_stack   (exit_stack),
    .exit_desc    (exit_desc),
    .next_finished(next_finished),
    .hold         (hold),
    .release_valid(release_valid),
    .release_port (release_port),
    .out_valid    (out_valid),
    .out_ready    (out_ready),
    .out_stack    (out_stack),
    .out_desc     (out_desc)
  );

  // Cross ring commands into the core
  lamoni_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_node_id   (ring_node_id),
    .req            (ring_req),
    .req_seq        (ring_req_seq),
    .req_write      (ring_req_write),
    .req_space      (ring_req_space),
    .req_index      (ring_req_index),
    .req_data       (ring_req_data),
    .ring_reset_flag(ring_reset_flag),
    .ack            (ring_ack),
    .ack_seq        (ring_ack_seq),
    .ack_data       (ring_ack_data),
    .core_reset_flag(core_reset_flag)
  );

  lamoni_ring_cdc u_ring_cdc (
    .clk            (clk),
    .core_reset     (core_reset),
    .req            (ring_req),
    .req_seq        (ring_req_seq),
    .req_write      (ring_req_write),
    .req_space      (ring_req_space),
    .req_index      (ring_req_index),
    .req_data       (ring_req_data),
    .ring_reset_flag(ring_reset_flag),
    .ack            (ring_ack),
    .ack_seq        (ring_ack_seq),
    .ack_data       (ring_ack_data),
    .core_reset_flag(core_reset_flag),
    .cmd_valid      (command_valid),
    .cmd_write      (command_write),
    .cmd_space      (command_space),
    .cmd_index      (command_index),
    .cmd_data       (command_data),
    .cmd_take       (command_take),
    .read_load      (read_load),
    .read_data      (read_data),
    .cmd_finish     (command_finish)
  );

endmodule
