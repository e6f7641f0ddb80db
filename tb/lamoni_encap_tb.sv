// Lamoni encap testbench

module lamoni_encap_tb;

  import lamoni_model::*;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int RESPONSE_LIMIT = 320;
  localparam int ERROR_LIMIT = 20;

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;
  real ring_offset_ns = 0.37;
  longint watchdog_cycles = 200000;

  // ports
  logic clk = 0;
  logic rst = 1;
  logic in_valid = 0;
  logic in_ready;
  logic [127:0] in_desc = 0;
  logic out_valid;
  logic out_ready = 0;
  logic [1023:0] out_stack;
  logic [127:0] out_desc;
  logic ring_clk = 0;
  logic ring_rst = 1;
  logic ring_in_valid = 0;
  logic [31:0] ring_in_data = 0;
  logic ring_out_valid;
  logic [31:0] ring_out_data;
  logic [1:0] ring_node_id = 2'd2;
  logic scan_en = 0;
  logic [23:0] scan_in = 0;
  logic [23:0] scan_out;

  lamoni_encap dut (
    .clk(clk),
    .rst(rst),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_desc(in_desc),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_stack(out_stack),
    .out_desc(out_desc),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .ring_node_id(ring_node_id),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // offset ring_clk by a fraction of a nanosecond so that its edges never meet those of clk
  initial begin
    #(ring_offset_ns + 0.1 * (seed % 5));
    forever #5.0 ring_clk = ~ring_clk;
  end

  // run counters
  int errors = 0;
  longint cycle = 0;
  int packets_in = 0;
  int packets_out = 0;
  int packets_discarded = 0;
  int ring_commands = 0;
  int outcomes [8] = '{default: 0};
  int headers_checked = 0;

  bit finished = 0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1;
    $display("outcomes: %0d pushed, %0d port_limit, %0d parity, %0d bad_entry, %0d stack_budget, %0d mtu, %0d pass_limit, %0d frag_needed; %0d headers recomputed",
             outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4], outcomes[5], outcomes[6], outcomes[7],
             headers_checked);
    $display("summary: %s seed %0d, %0d cycles, %0d packets in, %0d out, %0d discarded by reset, %0d ring commands, %0d errors",
             test_name, seed, cycle, packets_in, packets_out, packets_discarded, ring_commands, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  function automatic void error(string text);
    if (finished)
      return;
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    wait (errors >= ERROR_LIMIT);
    finish_run();
  end

  // random numbers
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int random_below(int limit);
    return limit <= 1 ? 0 : int'(random32() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Scoreboard state

  typedef struct {
    bit [127:0] desc;
    longint taken_at;
    longint left_at;
    longint shown_at;
    bit done;
    bit discarded;
    bit admitted;
    bit ready_before_out;
    int passes;
    int cause;
    bit frag;
  } packet_t;

  typedef struct {
    int space;
    int index;
    bit [255:0] old_value;
    bit [255:0] new_value;
    longint sent_at;
    longint answered_at;
    int id;
  } change_t;

  packet_t packets [int unsigned];
  bit outstanding [int unsigned];
  int unsigned port_history [32][$];
  change_t changes [$];
  int change_ids = 0;
  int unsigned last_serial_by_passes [16] = '{default: 0};
  int template_ip_offset [512];
  int template_udp_offset [512];

  int unsigned next_serial = 1;
  int in_flight = 0;
  int in_flight_peak = 0;
  longint last_reset_edge = -1;
  longint reset_end_edge = -1;
  bit reset_transfer = 0;

  // traffic settings
  int traffic_heads [$];
  int traffic_ports [$];
  int traffic_gap = 0;
  int traffic_left = 0;
  int pkt_len_min = 46;
  int pkt_len_max = 1500;
  bit [127:0] offer_queue [$];

  // deparser settings
  int ready_percent = 100;
  longint stall_from = 0;
  longint stall_to = 0;

  // measurement window
  longint window_from = NEVER;
  longint window_to = NEVER;
  int window_transfers = 0;
  int window_ready_cycles = 0;
  int window_passes = 0;
  int latency_max = 0;
  int latency_min = 1000;
  int latency_count = 0;

  // core-side sampling state
  bit drive_valid = 0;
  bit [127:0] drive_desc = 0;
  bit drive_ready = 0;
  int edges_since_reset = 1000;
  bit out_valid_before = 0;
  bit out_ready_before = 0;
  bit transfer_before = 0;
  bit [1:0] ready_history = 0;
  bit [127:0] desc_before = 0;
  bit [1023:0] stack_before = 0;
  bit last_known = 0;
  bit [127:0] last_desc = 0;
  bit [1023:0] last_stack = 0;

  // Descriptors

  function automatic bit [127:0] make_descriptor(int head, int port, int pkt_len);
    bit [127:0] desc;
    desc[10:0] = 11'(head);
    desc[15:11] = 5'(port);
    desc[29:16] = 14'(pkt_len);
    desc[47:30] = 18'(random32());
    desc[79:48] = next_serial;
    desc[111:80] = random32();
    desc[127:112] = 16'(random32());
    next_serial++;
    return desc;
  endfunction

  function automatic bit next_offer(output bit [127:0] desc);
    if (offer_queue.size() != 0) begin
      desc = offer_queue.pop_front();
      return 1;
    end
    if (traffic_left == 0 || traffic_heads.size() == 0 || chance(traffic_gap))
      return 0;
    if (traffic_left > 0)
      traffic_left--;
    desc = make_descriptor(traffic_heads[random_below(traffic_heads.size())],
                           traffic_ports.size() != 0 ? traffic_ports[random_below(traffic_ports.size())] : random_below(32),
                           random_range(pkt_len_min, pkt_len_max));
    return 1;
  endfunction

  function automatic bit ready_at(longint sample);
    if (sample >= stall_from && sample < stall_to)
      return 0;
    return ready_percent >= 100 || chance(ready_percent);
  endfunction

  // Port-limit bounds. An admitted packet is counted from its admission, no earlier than one edge after
  // its input transfer, to its release at its last EXIT, at least seven edges after its input transfer
  // and at least one edge before its output transfer.

  function automatic void count_bounds(int unsigned serial, output int possible, output int certain);
    packet_t packet = packets[serial];
    int port = int'(packet.desc[15:11]);
    possible = 0;
    certain = 0;
    foreach (port_history[port][i]) begin
      packet_t earlier;
      if (port_history[port][i] >= serial)
        break;
      earlier = packets[port_history[port][i]];
      if (earlier.discarded)
        continue;
      if (!earlier.done) begin
        possible++;
        certain++;
      end
      else if (earlier.admitted) begin
        if (earlier.left_at >= packet.taken_at + 2)
          possible++;
        if (earlier.taken_at + 7 >= cycle - 7)
          certain++;
      end
    end
  endfunction

  function automatic void prune_history();
    longint oldest = cycle;
    foreach (outstanding[serial]) begin
      oldest = packets[serial].taken_at;
      break;
    end
    for (int port = 0; port < 32; port++)
      while (port_history[port].size() != 0) begin
        packet_t earlier = packets[port_history[port][0]];
        if (!(earlier.done || earlier.discarded) || earlier.left_at + 20 > oldest || earlier.taken_at + 20 > cycle)
          break;
        void'(port_history[port].pop_front());
      end
    while (changes.size() != 0 && changes[0].answered_at < oldest - 2)
      void'(changes.pop_front());
  endfunction

  // Header checks by full recomputation, independent of the model's fix-up. They hold only for a
  // template that was not half rewritten while the packet was in flight.

  function automatic bit [7:0] stack_byte(bit [1023:0] stack, int index);
    return stack[8*index +: 8];
  endfunction

  function automatic void check_headers(result_t result, bit [1023:0] stack, int pkt_len);
    int final_len = int'(out_desc[37:30]);
    int offset = final_len;
    for (int pass = 0; pass < result.pushed; pass++) begin
      bit [63:0] entry = chain_table[result.entry_of_pass[pass]];
      int length = entry_layer_len(entry);
      int ip_off = entry_ip_off(entry);
      int udp_off = entry_udp_off(entry);
      bit udp_over_ip = entry_udp_en(entry) && udp_off + 6 > ip_off && udp_off + 4 < ip_off + 20;
      offset -= length;
      if (entry_ip_en(entry) && template_ip_offset[entry_template(entry)] == ip_off && !udp_over_ip) begin
        int base = offset + ip_off;
        bit [15:0] sum = 0;
        bit [15:0] total = {stack_byte(stack, base + 2), stack_byte(stack, base + 3)};
        for (int word = 0; word < 10; word++)
          sum = ones_add(sum, {stack_byte(stack, base + 2 * word), stack_byte(stack, base + 2 * word + 1)});
        headers_checked++;
        if (sum != 16'hFFFF)
          error($sformatf("packet %0d: IPv4 header at stack byte %0d fails its checksum (sum %h)", out_desc[79:48], base, sum));
        if (total != 16'(final_len - base + pkt_len))
          error($sformatf("packet %0d: IPv4 total length %0d at stack byte %0d, %0d bytes follow", out_desc[79:48], total, base,
                          final_len - base + pkt_len));
      end
      if (entry_udp_en(entry)) begin
        int base = offset + udp_off;
        bit [15:0] udp_length = {stack_byte(stack, base + 4), stack_byte(stack, base + 5)};
        if (udp_length != 16'(final_len - base + pkt_len))
          error($sformatf("packet %0d: UDP length %0d at stack byte %0d, %0d bytes follow", out_desc[79:48], udp_length, base,
                          final_len - base + pkt_len));
      end
    end
  endfunction

  // Output check against the model, with every table state that the packet may have seen

  function automatic string describe(bit [127:0] desc);
    return $sformatf("entry %0d port %0d pkt_len %0d stack_len %0d passes %0d drop %0d frag %0d cause %0d bit47 %0d serial %0d",
                     desc[10:0], desc[15:11], desc[29:16], desc[37:30], desc[41:38], desc[42], desc[43], desc[46:44], desc[47],
                     desc[79:48]);
  endfunction

  function automatic void check_output(int unsigned serial);
    packet_t packet = packets[serial];
    bit rejected = out_desc[42] && out_desc[46:44] == 3'(CAUSE_PORT_LIMIT);
    int port = int'(packet.desc[15:11]);
    int either [$];
    int reverted [$];
    int possible;
    int certain;
    bit matched = 0;
    bit allowed_any = 0;
    result_t first;
    bit first_set = 0;

    count_bounds(serial, possible, certain);

    // sort table writes into applied, not applied and either
    foreach (changes[i]) begin
      if (changes[i].answered_at <= packet.taken_at)
        continue;
      if (changes[i].sent_at >= cycle - 7)
        reverted.push_back(i);
      else
        either.push_back(i);
    end
    if (either.size() > 4)
      error($sformatf("packet %0d overlaps %0d table writes", serial, either.size()));
    while (either.size() > 4)
      void'(either.pop_back());

    for (int mask = 0; mask < (1 << either.size()) && !matched; mask++) begin
      int undo [$] = reverted;
      bit [255:0] saved [$];
      int limit;
      foreach (either[k])
        if (mask[k])
          undo.push_back(either[k]);
      undo.sort();
      foreach (undo[k])
        saved.push_back(space_read(changes[undo[k]].space, changes[undo[k]].index));
      for (int k = undo.size() - 1; k >= 0; k--)
        space_write(changes[undo[k]].space, changes[undo[k]].index, changes[undo[k]].old_value);

      limit = int'(port_limit[port]);
      if (rejected ? possible >= limit : certain < limit) begin
        result_t result = process(packet.desc, !rejected);
        allowed_any = 1;
        if (!first_set) begin
          first = result;
          first_set = 1;
        end
        if (result.descriptor == out_desc && result.stack == out_stack) begin
          matched = 1;
          if (undo.size() == 0 && either.size() == 0)
            check_headers(result, out_stack, int'(packet.desc[29:16]));
        end
      end

      foreach (undo[k])
        space_write(changes[undo[k]].space, changes[undo[k]].index, saved[k]);
    end

    if (!allowed_any)
      error($sformatf("packet %0d on port %0d %s with %0d to %0d packets counted against limit %0d", serial, port,
                      rejected ? "rejected" : "admitted", certain, possible, port_limit[port]));
    else if (!matched) begin
      error($sformatf("packet %0d differs from the model", serial));
      $display("  input     %s", describe(packet.desc));
      $display("  output    %s", describe(out_desc));
      $display("  expected  %s", describe(first.descriptor));
      if (first.stack != out_stack)
        for (int b = 0; b < 128; b++)
          if (first.stack[8*b +: 8] != out_stack[8*b +: 8]) begin
            $display("  stack byte %0d is %h, expected %h (first difference)", b, out_stack[8*b +: 8], first.stack[8*b +: 8]);
            break;
          end
    end
    count(out_desc);
  endfunction

  // Core-side monitor and drivers

  always @(posedge clk) begin
    bit transfer_in;
    bit transfer_out;
    bit [127:0] next_desc;
    int unsigned serial;
    int latency;
    packet_t record;
    cycle = cycle + 1;

    // check the ports in reset
    if (edges_since_reset <= 1) begin
      if (in_ready !== 1'b0)
        error("in_ready is not low during or right after core reset");
      if (out_valid !== 1'b0)
        error("out_valid is not low during or right after core reset");
    end
    else if (edges_since_reset == 2 && in_ready !== 1'b1)
      error("in_ready did not rise one edge after core reset ended");

    transfer_in = in_valid && in_ready === 1'b1;
    transfer_out = out_valid === 1'b1 && out_ready;

    // check a held output
    if (cycle > 1 && edges_since_reset > 0 && out_valid_before && !out_ready_before) begin
      if (out_valid !== 1'b1)
        error("out_valid fell before the packet was taken");
      else if (out_desc !== desc_before || out_stack !== stack_before)
        error("out_desc or out_stack changed while out_valid was high and not taken");
    end
    if (edges_since_reset > 2 && out_valid === 1'b0 && last_known && (out_desc !== last_desc || out_stack !== last_stack))
      error("out_desc or out_stack changed while out_valid was low");

    // note a newly shown packet
    if (out_valid === 1'b1 && (!out_valid_before || transfer_before)) begin
      serial = out_desc[79:48];
      if (outstanding.exists(serial))
        packets[serial].shown_at = cycle;
    end

    // check an output transfer
    if (transfer_out) begin
      serial = out_desc[79:48];
      if (!outstanding.exists(serial))
        error($sformatf("unexpected packet: %s", describe(out_desc)));
      else begin
        packets[serial].left_at = cycle;
        packets[serial].ready_before_out = ready_history == 2'b11;
        check_output(serial);
        packets[serial].done = 1;
        packets[serial].admitted = !(out_desc[42] && out_desc[46:44] == 3'(CAUSE_PORT_LIMIT));
        packets[serial].passes = int'(out_desc[41:38]);
        packets[serial].cause = out_desc[42] ? int'(out_desc[46:44]) : 0;
        packets[serial].frag = out_desc[43];
        outcomes[out_desc[43] ? 7 : out_desc[42] ? int'(out_desc[46:44]) : 0]++;
        outstanding.delete(serial);
        in_flight--;
        packets_out++;

        // check the order of finishing
        for (int passes = int'(out_desc[41:38]); passes < 16; passes++)
          if (last_serial_by_passes[passes] > serial)
            error($sformatf("packet %0d (%0d passes) left after packet %0d, taken later with %0d passes", serial,
                            out_desc[41:38], last_serial_by_passes[passes], passes));
        if (last_serial_by_passes[out_desc[41:38]] < serial)
          last_serial_by_passes[out_desc[41:38]] = serial;

        // measure single-layer latency
        if (packets[serial].taken_at >= window_from && packets[serial].taken_at < window_to && out_desc[41:38] == 1) begin
          latency = int'(packets[serial].shown_at - packets[serial].taken_at);
          latency_count++;
          if (latency > latency_max)
            latency_max = latency;
          if (latency < latency_min)
            latency_min = latency;
        end
        last_known = 1;
        last_desc = out_desc;
        last_stack = out_stack;
        if (packets_out % 256 == 0)
          prune_history();
      end
    end
    if (cycle >= window_from && cycle < window_to) begin
      window_transfers += int'(transfer_out);
      window_ready_cycles += int'(out_ready);
      if (transfer_out)
        window_passes += int'(out_desc[41:38]);
    end

    // record an input transfer
    if (transfer_in) begin
      serial = in_desc[79:48];
      record.desc = in_desc;
      record.taken_at = cycle;
      record.left_at = NEVER;
      record.shown_at = NEVER;
      record.done = 0;
      record.discarded = rst;
      record.admitted = 0;
      record.ready_before_out = 0;
      record.passes = 0;
      record.cause = 0;
      record.frag = 0;
      packets[serial] = record;
      if (rst)
        packets_discarded++;
      else begin
        outstanding[serial] = 1;
        port_history[in_desc[15:11]].push_back(serial);
        packets_in++;
        in_flight++;
        if (in_flight > in_flight_peak)
          in_flight_peak = in_flight;
      end
    end

    // discard every packet on core reset
    if (rst && edges_since_reset != 0) begin
      foreach (outstanding[serial]) begin
        packets[serial].discarded = 1;
        packets_discarded++;
      end
      outstanding.delete();
      for (int port = 0; port < 32; port++)
        port_history[port].delete();
      for (int i = changes.size() - 1; i >= 0; i--)
        if (changes[i].space == SPACE_REGISTERS)
          changes.delete(i);
      reset_registers();
      note_counters();
      in_flight = 0;
      last_known = 0;
      last_reset_edge = cycle;
      reset_transfer = transfer_in;
    end
    if (!rst && edges_since_reset == 0)
      reset_end_edge = cycle;
    edges_since_reset = rst ? 0 : edges_since_reset + 1;

    // keep sampled state for the next edge
    out_valid_before = out_valid === 1'b1;
    out_ready_before = out_ready;
    transfer_before = transfer_out;
    ready_history = {ready_history[0], out_ready};
    desc_before = out_desc;
    stack_before = out_stack;

    // drive the parser
    if (!in_valid || transfer_in) begin
      drive_valid = next_offer(next_desc);
      if (drive_valid)
        drive_desc = next_desc;
    end

    // drive the deparser
    drive_ready = ready_at(cycle + 1);

    if (cycle >= watchdog_cycles) begin
      error($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      finish_run();
    end
  end

  // Inputs change at the falling edge. Nonblocking drives at the rising edge race with the design's
  // flip-flops in Verilator's scheduler.
  always @(negedge clk) begin
    in_valid = drive_valid;
    in_desc = drive_desc;
    out_ready = drive_ready;
  end

  // Ring monitor

  typedef struct {
    bit [31:0] header;
    bit [255:0] data;
    int words;
  } frame_t;

  frame_t responses [$];
  bit ring_reset_before = 0;
  bit ring_reset_seen = 0;
  int in_remaining = 0;
  bit in_forward = 0;
  bit forward_due = 0;
  bit [31:0] forward_word = 0;
  int forwarded_words = 0;
  bit response_open = 0;
  frame_t response_frame;

  function automatic int frame_data_words(bit [31:0] header);
    int space = int'(header[26:24]);
    if (header[29])
      return (!header[28] && header[27]) ? data_words(space) : 0;
    return header[28] ? data_words(space) : 0;
  endfunction

  always @(posedge ring_clk) begin
    // check outputs set at the previous edge, once a ring reset has acted
    if (ring_reset_seen) begin
      if (ring_reset_before && ring_out_valid !== 1'b0)
        error("ring_out_valid is not low during ring reset");
      else if (forward_due) begin
        if (ring_out_valid !== 1'b1 || ring_out_data !== forward_word)
          error($sformatf("ring word %h was not forwarded one ring cycle later (valid %b, data %h)", forward_word,
                          ring_out_valid, ring_out_data));
        else
          forwarded_words++;
        if (response_open)
          error("a forwarded word broke into a response frame");
      end
      else if (ring_out_valid === 1'b1) begin
        if (!response_open) begin
          response_frame.header = ring_out_data;
          response_frame.data = 0;
          response_frame.words = 0;
          if (!ring_out_data[29] || ring_out_data[31:30] != ring_node_id)
            error($sformatf("ring word %h is neither forwarded nor a response of this node", ring_out_data));
          response_open = frame_data_words(ring_out_data) != 0;
        end
        else begin
          response_frame.data[32*response_frame.words +: 32] = ring_out_data;
          response_frame.words++;
          response_open = response_frame.words < frame_data_words(response_frame.header);
        end
        if (!response_open) begin
            responses.push_back(response_frame);
        end
      end
      else if (response_open && !ring_reset_before) begin
        error("response frame not sent in consecutive cycles");
        response_open = 0;
      end
    end
    if (ring_reset_before)
      response_open = 0;

    // parse words sampled at this edge
    forward_due = 0;
    if (ring_rst)
      in_remaining = 0;
    else if (ring_in_valid) begin
      if (in_remaining == 0) begin
        in_forward = ring_in_data[29] || ring_in_data[31:30] != ring_node_id;
        in_remaining = frame_data_words(ring_in_data) + 1;
      end
      in_remaining--;
      forward_due = in_forward;
      forward_word = ring_in_data;
    end
    else
      in_remaining = 0;
    ring_reset_before = ring_rst;
    ring_reset_seen |= ring_rst;
  end

  // Ring commands. Every ring operation runs in one server process, so that its code is
  // elaborated once and not inlined at each call.

  localparam int JOB_COMMAND = 0;
  localparam int JOB_WRITE = 1;
  localparam int JOB_CHECK = 2;
  localparam int JOB_LATER = 3;
  localparam int JOB_SEND = 4;
  localparam int JOB_WAIT = 5;
  localparam int JOB_ENTRY = 6;
  localparam int JOB_TEMPLATE = 7;
  localparam int JOB_IDLE = 8;

  typedef struct {
    int kind;
    bit write;
    int space;
    int index;
    bit [255:0] data;
    bit [31:0] header;
    int words;
    int cut;
    int length;
    int next;
    bit next_valid;
    int profile;
  } job_t;

  typedef struct {
    bit answered;
    bit done;
    bit [255:0] data;
    longint sent_at;
    longint answered_at;
  } outcome_t;

  typedef struct {
    int address;
    bit [31:0] value;
    longint sent_at;
    longint answered_at;
    longint since;
    bit [31:0] base;
  } read_t;

  job_t jobs [$];
  outcome_t outcome;
  int jobs_sent = 0;
  int jobs_done = 0;
  read_t deferred [$];
  longint counters_known_at = 0;
  bit [31:0] counters_known [8] = '{default: 0};

  function automatic bit [31:0] command_header(bit write, int space, int index);
    return {ring_node_id, 1'b0, write, 1'b0, 3'(space), 24'(index)};
  endfunction

  function automatic bit [255:0] word_mask(int space);
    int words = data_words(space);
    return words == 8 ? '1 : (256'(1) << (32 * words)) - 1;
  endfunction

  function automatic void note_counters();
    counters_known_at = cycle;
    for (int cause = 1; cause <= 6; cause++)
      counters_known[cause] = drop_count[cause];
    counters_known[7] = frag_count;
  endfunction

  task automatic ring_idle(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic server_send(bit [31:0] header, bit [255:0] data, int words, int cut);
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = header;
    for (int k = 0; k < words && k != cut; k++) begin
      @(negedge ring_clk);
      ring_in_data = data[32*k +: 32];
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = random32();
  endtask

  task automatic server_wait(bit [31:0] header);
    int waited = 0;
    outcome.answered = 0;
    outcome.done = 0;
    outcome.data = 0;
    while (responses.size() == 0 && waited < RESPONSE_LIMIT) begin
      @(posedge ring_clk);
      waited++;
    end
    outcome.answered_at = cycle;
    if (responses.size() != 0) begin
      frame_t frame = responses.pop_front();
      outcome.answered = 1;
      outcome.done = frame.header[27];
      outcome.data = frame.data;
      if ((frame.header & ~32'h2800_0000) != header || !frame.header[29])
        error($sformatf("response header %h does not answer command %h", frame.header, header));
      if (header[26:24] >= 4 && outcome.done)
        error($sformatf("command %h to space %0d answered with done = 1", header, header[26:24]));
      if (frame.words != frame_data_words(frame.header))
        error($sformatf("response %h carries %0d data words", frame.header, frame.words));
    end
  endtask

  task automatic server_command(bit write, int space, int index, bit [255:0] data);
    bit [31:0] header = command_header(write, space, index);
    if (responses.size() != 0) begin
      error($sformatf("response %h arrived with no command outstanding", responses[0].header));
      responses.delete();
    end
    ring_commands++;
    outcome.sent_at = cycle;
    server_send(header, data, write ? data_words(space) : 0, -1);
    server_wait(header);
    if (!outcome.answered)
      error($sformatf("no response to ring command %h within %0d ring cycles", header, RESPONSE_LIMIT));
  endtask

  // write into the model at once, and through the ring until answered with done = 1
  task automatic server_write(int space, int index, bit [255:0] value);
    change_t change;
    int key = index & 'hFF;
    if (space == SPACE_CHAIN)
      key = index & 'h7FF;
    else if (space != SPACE_REGISTERS)
      key = index & 'h1FF;
    change.space = space;
    change.index = key;
    change.old_value = space_read(space, key);
    space_write(space, key, value);
    change.new_value = space_read(space, key);
    change.sent_at = cycle;
    change.answered_at = NEVER;
    change.id = change_ids++;
    changes.push_back(change);
    outcome.done = 0;
    for (int attempt = 0; attempt < 4 && !outcome.done; attempt++)
      server_command(1, space, index, value);
    if (!outcome.done)
      error($sformatf("ring write to space %0d index %0h not done after 4 attempts", space, index));
    foreach (changes[i])
      if (changes[i].id == change.id)
        changes[i].answered_at = outcome.answered_at;
  endtask

  task automatic server_check(int space, int index);
    bit [255:0] expected = space_read(space, index) & word_mask(space);
    outcome.done = 0;
    for (int attempt = 0; attempt < 4 && !outcome.done; attempt++)
      server_command(0, space, index, 0);
    if (!outcome.done)
      error($sformatf("ring read of space %0d index %0h not done after 4 attempts", space, index));
    else if (outcome.data != expected)
      error($sformatf("ring read of space %0d index %0h returned %h, expected %h", space, index, outcome.data, expected));
  endtask

  // a register read during traffic, judged once every packet has left
  task automatic server_later(int address);
    read_t read;
    read.address = address;
    read.since = counters_known_at;
    read.base = 0;
    if (address > DROP_COUNT_ADDRESS && address <= DROP_COUNT_ADDRESS + 6)
      read.base = counters_known[address - DROP_COUNT_ADDRESS];
    else if (address == FRAG_COUNT_ADDRESS)
      read.base = counters_known[7];
    server_command(0, SPACE_REGISTERS, address, 0);
    read.sent_at = outcome.sent_at;
    read.answered_at = outcome.answered_at;
    read.value = outcome.data[31:0];
    if (outcome.done)
      deferred.push_back(read);
    else
      error($sformatf("read of register %0h answered with done = 0", address));
  endtask

  task automatic server_entry(int index, int length, int next, bit next_valid, int profile);
    bit [63:0] value = good_entry(length, next, next_valid, profile);
    if (index >= 0)
      server_write(SPACE_CHAIN, index, {192'b0, value});
    outcome.data = {192'b0, value};
  endtask

  task automatic server_template(int index, int ip_offset, int udp_offset);
    bit [511:0] bytes = make_template(ip_offset, udp_offset);
    int key = index & 'h1FF;
    template_ip_offset[key] = ip_offset;
    template_udp_offset[key] = udp_offset;
    if (!(key inside {template_ids}))
      template_ids.push_back(key);
    server_write(SPACE_TEMPLATE_LOW, index, bytes[255:0]);
    server_write(SPACE_TEMPLATE_HIGH, index, bytes[511:256]);
  endtask

  // counters and port counts at idle must match exactly
  task automatic server_idle();
    for (int cause = 1; cause <= 6; cause++)
      server_check(SPACE_REGISTERS, DROP_COUNT_ADDRESS + cause);
    server_check(SPACE_REGISTERS, FRAG_COUNT_ADDRESS);
    for (int port = 0; port < 32; port++)
      server_check(SPACE_REGISTERS, PORT_COUNT_ADDRESS + port);
    note_counters();
    check_deferred();
  endtask

  initial begin : ring_server
    job_t job;
    forever begin
      wait (jobs.size() != 0);
      job = jobs.pop_front();
      case (job.kind)
        JOB_COMMAND: server_command(job.write, job.space, job.index, job.data);
        JOB_WRITE: server_write(job.space, job.index, job.data);
        JOB_CHECK: server_check(job.space, job.index);
        JOB_LATER: server_later(job.index);
        JOB_SEND: server_send(job.header, job.data, job.words, job.cut);
        JOB_WAIT: server_wait(job.header);
        JOB_ENTRY: server_entry(job.index, job.length, job.next, job.next_valid, job.profile);
        JOB_TEMPLATE: server_template(job.index, job.length, job.next);
        default: server_idle();
      endcase
      jobs_done++;
    end
  end

  // requests to the server
  task automatic ring_job(int kind, bit write, int space, int index, bit [255:0] data, bit [31:0] header = 0,
                          int words = 0, int cut = -1, int length = 0, int next = 0, bit next_valid = 0, int profile = 0);
    int id;
    jobs.push_back('{kind: kind, write: write, space: space, index: index, data: data, header: header, words: words,
                     cut: cut, length: length, next: next, next_valid: next_valid, profile: profile});
    jobs_sent++;
    id = jobs_sent;
    wait (jobs_done >= id);
  endtask

  task automatic ring_command(bit write, int space, int index, bit [255:0] data, output bit done,
                              output bit [255:0] read_data, output longint sent_at, output longint answered_at);
    ring_job(JOB_COMMAND, write, space, index, data);
    done = outcome.done;
    read_data = outcome.data;
    sent_at = outcome.sent_at;
    answered_at = outcome.answered_at;
  endtask

  task automatic ring_write(int space, int index, bit [255:0] value);
    ring_job(JOB_WRITE, 1, space, index, value);
  endtask

  task automatic ring_check(int space, int index);
    ring_job(JOB_CHECK, 0, space, index, 0);
  endtask

  task automatic read_later(int address);
    ring_job(JOB_LATER, 0, SPACE_REGISTERS, address, 0);
  endtask

  task automatic send_frame(bit [31:0] header, bit [255:0] data, int words, int cut = -1);
    ring_job(JOB_SEND, 0, 0, 0, data, header, words, cut);
  endtask

  task automatic wait_response(bit [31:0] header, output bit done, output bit [255:0] data, output bit answered);
    ring_job(JOB_WAIT, 0, 0, 0, 0, header);
    done = outcome.done;
    data = outcome.data;
    answered = outcome.answered;
  endtask

  task automatic write_register(int address, bit [31:0] value);
    ring_write(SPACE_REGISTERS, address, {224'b0, value});
  endtask

  task automatic write_good(int index, int length, int next, bit next_valid, int profile = 0);
    ring_job(JOB_ENTRY, 1, 0, index, 0, 0, 0, -1, length, next, next_valid, profile);
  endtask

  task automatic make_good(int length, int next, bit next_valid, output bit [63:0] value);
    ring_job(JOB_ENTRY, 0, 0, -1, 0, 0, 0, -1, length, next, next_valid, 0);
    value = outcome.data[63:0];
  endtask

  task automatic write_template(int index, int ip_offset, int udp_offset);
    ring_job(JOB_TEMPLATE, 1, 0, index, 0, 0, 0, -1, ip_offset, udp_offset);
  endtask

  task automatic check_idle_registers();
    ring_job(JOB_IDLE, 0, 0, 0, 0);
  endtask

  // Deferred register checks, made once every packet of the run has left

  function automatic void check_deferred();
    foreach (deferred[i]) begin
      read_t read = deferred[i];
      int low = 0;
      int high = 0;
      if (is_port_count(read.address)) begin
        int port = read.address - PORT_COUNT_ADDRESS;
        foreach (packets[serial]) begin
          packet_t other = packets[serial];
          longint release_low = other.taken_at + 7;
          if (other.discarded || !other.done || !other.admitted || int'(other.desc[15:11]) != port)
            continue;
          if (other.ready_before_out && other.left_at - 2 > release_low)
            release_low = other.left_at - 2;
          if (other.taken_at < read.answered_at - 1 && other.left_at >= read.sent_at + 2)
            high++;
          if (other.left_at - 7 <= read.sent_at && release_low >= read.answered_at - 7)
            low++;
        end
      end
      else begin
        int cause = read.address == FRAG_COUNT_ADDRESS ? 7 : read.address - DROP_COUNT_ADDRESS;
        foreach (packets[serial]) begin
          packet_t other = packets[serial];
          bit hit = cause == 7 ? other.frag : other.cause == cause;
          if (other.discarded || !other.done || !hit || other.taken_at <= read.since)
            continue;
          if (other.left_at <= read.sent_at)
            low++;
          if (other.taken_at < read.answered_at)
            high++;
        end
        low += int'(read.base);
        high += int'(read.base);
      end
      if (int'(read.value) < low || int'(read.value) > high)
        error($sformatf("register %0h read %0d during traffic, bounds %0d to %0d", read.address, read.value, low, high));
      else
        $display("register %02h read %0d during traffic, bounds %0d to %0d", read.address, read.value, low, high);
    end
    deferred.delete();
  endfunction

  // Tables

  int template_ids [$];
  int entries_used = 0;

  function automatic int new_entry();
    int index = (entries_used * 173 + 11) % ENTRIES;
    entries_used++;
    return index;
  endfunction

  function automatic bit [63:0] entry_value(int next, bit next_valid, int template_index, int length, bit ip_en, int ip_off,
                                            bit udp_en, int udp_off, int profile);
    bit [63:0] entry = 0;
    entry[10:0] = 11'(next);
    entry[11] = next_valid;
    entry[20:12] = 9'(template_index);
    entry[27:21] = 7'(length);
    entry[28] = ip_en;
    entry[34:29] = 6'(ip_off);
    entry[35] = udp_en;
    entry[41:36] = 6'(udp_off);
    entry[43:42] = 2'(profile);
    entry[55:44] = 12'(random32());
    entry[63] = random32() % 2;
    entry[62:56] = parity_of(entry);
    return entry;
  endfunction

  // a good entry of this length, on a random template, with header fields where they fit
  function automatic bit [63:0] good_entry(int length, int next, bit next_valid, int profile = 0);
    int template_index = template_ids[random_below(template_ids.size())];
    int fitting [$];
    bit ip_en = 0;
    bit udp_en = 0;
    int ip_off = random_below(64);
    int udp_off = random_below(64);
    foreach (template_ids[k])
      if (template_ip_offset[template_ids[k]] >= 0 && template_ip_offset[template_ids[k]] + 20 <= length)
        fitting.push_back(template_ids[k]);
    if (fitting.size() != 0 && chance(60))
      template_index = fitting[random_below(fitting.size())];
    if (length >= 20 && chance(75)) begin
      ip_en = 1;
      if (template_ip_offset[template_index] >= 0 && template_ip_offset[template_index] + 20 <= length && chance(75))
        ip_off = template_ip_offset[template_index];
      else
        ip_off = random_below(length - 19);
    end
    if (length >= 8 && chance(60)) begin
      udp_en = 1;
      if (template_udp_offset[template_index] >= 0 && template_udp_offset[template_index] + 8 <= length && chance(75))
        udp_off = template_udp_offset[template_index];
      else
        udp_off = random_below(length - 7);
    end
    return entry_value(next, next_valid, template_index, length, ip_en, ip_off, udp_en, udp_off, profile);
  endfunction

  function automatic bit [511:0] make_template(int ip_offset, int udp_offset);
    bit [511:0] bytes;
    for (int k = 0; k < 16; k++)
      bytes[32*k +: 32] = random32();
    if (udp_offset >= 0) begin
      bytes[8*(udp_offset + 2) +: 8] = 8'h12;
      bytes[8*(udp_offset + 3) +: 8] = 8'hB5;
    end
    if (ip_offset >= 0) begin
      bit [15:0] sum = 0;
      bit [15:0] checksum;
      bytes[8*ip_offset +: 8] = 8'h45;
      bytes[8*(ip_offset + 9) +: 8] = 8'd17;
      bytes[8*(ip_offset + 10) +: 16] = 0;
      for (int word = 0; word < 10; word++)
        sum = ones_add(sum, {bytes[8*(ip_offset + 2 * word) +: 8], bytes[8*(ip_offset + 2 * word + 1) +: 8]});
      checksum = ~sum;
      bytes[8*(ip_offset + 10) +: 8] = checksum[15:8];
      bytes[8*(ip_offset + 11) +: 8] = checksum[7:0];
    end
    return bytes;
  endfunction

  task automatic write_entry(int index, bit [63:0] value);
    ring_write(SPACE_CHAIN, index, {192'b0, value});
  endtask

  // standard templates, with headers placed to suit every LAYER_BYTES from 40 to 64
  // Put each pair-1 template on the row of the pair-0 template written before it, so that a write
  // reaching the wrong pair corrupts a template in use.
  task automatic setup_templates(int count);
    int ip_offsets [8] = '{0, 14, 4, 18, LAYER_BYTES - 20, -1, 8, 20};
    int udp_offsets [8] = '{20, 34, 24, 8, 0, LAYER_BYTES - 8, 28, 0};
    int indices [8] = '{5, 261, 130, 386, 64, 320, 255, 511};
    $display("cycle %0d: writing %0d templates", cycle, count);
    for (int k = 0; k < count; k++)
      write_template(indices[k], ip_offsets[k], udp_offsets[k] + 8 <= LAYER_BYTES ? udp_offsets[k] : LAYER_BYTES - 8);
  endtask

  // a chain of good entries with these layer lengths, head first
  task automatic write_chain(input int lengths [$], output int indices [$], input int profile = 0);
    indices.delete();
    foreach (lengths[k])
      indices.push_back(new_entry());
    for (int k = lengths.size() - 1; k >= 0; k--)
      write_good(indices[k], lengths[k], k + 1 < lengths.size() ? indices[k + 1] : random_below(ENTRIES),
                 k + 1 < lengths.size(), profile);
  endtask

  // Sequencing

  // the sequence acts at falling edges, where cycle is stable
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_traffic(int heads [$], int gap = 0, int count = -1);
    traffic_heads = heads;
    traffic_gap = gap;
    traffic_left = count;
  endtask

  // counted traffic is sent in full, open-ended traffic stops at once
  task automatic drain(int limit = 20000);
    longint start = cycle;
    while (traffic_left > 0 && cycle < start + limit)
      @(negedge clk);
    traffic_left = 0;
    while ((offer_queue.size() != 0 || in_valid || outstanding.size() != 0) && cycle < start + limit)
      @(negedge clk);
    if (outstanding.size() != 0)
      error($sformatf("%0d packets did not leave within %0d cycles", outstanding.size(), limit));
    wait_cycles(4);
  endtask

  task automatic measure(int from_offset, int length);
    window_transfers = 0;
    window_ready_cycles = 0;
    window_passes = 0;
    latency_max = 0;
    latency_min = 1000;
    latency_count = 0;
    window_from = cycle + from_offset;
    window_to = window_from + length;
    while (cycle < window_to + 1)
      @(negedge clk);
  endtask

  function automatic string ratio(int numerator, int denominator);
    int scaled = denominator == 0 ? 0 : int'((longint'(numerator) * 10000) / denominator);
    return $sformatf("%0d.%04d", scaled / 10000, scaled % 10000);
  endfunction

  // with handshake set, reset is first sampled at an edge that also takes a descriptor
  task automatic reset_core(int length, bit handshake = 0);
    @(negedge clk);
    #(period_ns / 8);
    while (handshake && !(in_valid && in_ready)) begin
      @(negedge clk);
      #(period_ns / 8);
    end
    rst = 1;
    repeat (length) @(negedge clk);
    rst = 0;
  endtask

  task automatic reset_ring(int length);
    @(negedge ring_clk);
    ring_rst = 1;
    repeat (length) @(negedge ring_clk);
    ring_rst = 0;
  endtask

  task automatic reset_both();
    rst = 1;
    ring_rst = 1;
    ring_idle(3);
    @(negedge clk);
    rst = 0;
    @(negedge ring_clk);
    ring_rst = 0;
    wait_cycles(80);
  endtask

  task automatic begin_run(int templates);
    reset_registers();
    foreach (template_ip_offset[k]) begin
      template_ip_offset[k] = -1;
      template_udp_offset[k] = -1;
    end
    reset_both();
    note_counters();
    setup_templates(templates);
  endtask

  // Tests

  int singles [$];
  int mixed [$];
  int spare_entries [$];

  // a run must reach every outcome that it sets out to cover
  function automatic void require_outcomes(int first, int last);
    string names [8] = '{"pushed", "port_limit", "parity", "bad_entry", "stack_budget", "mtu", "pass_limit", "frag_needed"};
    for (int outcome = first; outcome <= last; outcome++)
      if (outcomes[outcome] == 0)
        error($sformatf("no packet left with outcome %s", names[outcome]));
  endfunction

  task automatic add_singles(int count, int low, int high);
    int indices [$];
    int lengths [$];
    for (int k = 0; k < count; k++) begin
      lengths = {random_range(low, high)};
      write_chain(lengths, indices);
      singles.push_back(indices[0]);
    end
  endtask

  task automatic add_mixed(int count, int most_layers);
    int indices [$];
    int lengths [$];
    for (int k = 0; k < count; k++) begin
      int layers = random_range(2, most_layers);
      int longest = 128 / layers < LAYER_BYTES ? 128 / layers : LAYER_BYTES;
      lengths.delete();
      for (int layer = 0; layer < layers; layer++)
        lengths.push_back(random_range(0, longest));
      write_chain(lengths, indices);
      mixed.push_back(indices[0]);
    end
  endtask

  function automatic int heads_of(int first [$], int second [$], output int heads [$]);
    heads = first;
    foreach (second[k])
      heads.push_back(second[k]);
    return heads.size();
  endfunction

  task automatic expect_silence(int ring_cycles);
    ring_idle(ring_cycles);
    if (responses.size() != 0) begin
      error($sformatf("unexpected response %h", responses[0].header));
      responses.delete();
    end
  endtask

  // sustained single-layer rate and latency, then back-to-back multi-layer traffic
  task automatic test_workload();
    int heads [$];
    int window = 2000;
    begin_run(6);
    add_singles(8, LAYER_BYTES - 24, LAYER_BYTES);
    add_mixed(6, 4);

    $display("cycle %0d: single-layer traffic at full rate", cycle);
    start_traffic(singles);
    measure(100, window);
    drain();
    $display("FIGURE passes_per_cycle %s", ratio(window_passes, window));
    $display("FIGURE single_layer_latency_cycles %0d", latency_max);
    $display("window of %0d cycles: %0d passes, latency %0d to %0d cycles over %0d packets", window, window_passes,
             latency_min, latency_max, latency_count);
    if (window_passes < window)
      error($sformatf("%0d passes in %0d cycles, below one pass per cycle", window_passes, window));
    if (latency_count == 0 || latency_min != 8 || latency_max != 8)
      error($sformatf("single-layer latency %0d to %0d cycles, not 8", latency_min, latency_max));

    $display("cycle %0d: mixed multi-layer traffic back to back", cycle);
    void'(heads_of(singles, mixed, heads));
    start_traffic(heads);
    measure(0, 2500);
    $display("window of 2500 cycles: %0d packets, %0d passes", window_transfers, window_passes);
    drain();
    check_idle_registers();
  endtask

  // every layer length, header fields at many offsets
  task automatic test_chains();
    int lengths [$];
    int indices [$];
    int heads [$];
    begin_run(8);
    for (int length = 0; length <= LAYER_BYTES; length++)
      lengths.push_back(length);
    lengths.shuffle();
    $display("cycle %0d: writing chains over %0d layer lengths", cycle, lengths.size());
    while (lengths.size() != 0) begin
      int chain [$];
      int total = 0;
      int layers = random_range(1, 4);
      while (chain.size() < layers && lengths.size() != 0 && (total + lengths[0] <= 128 || chance(15))) begin
        total += lengths[0];
        chain.push_back(lengths.pop_front());
      end
      if (chain.size() == 0)
        chain.push_back(lengths.pop_front());
      write_chain(chain, indices);
      foreach (indices[k])
        heads.push_back(indices[k]);
    end

    $display("cycle %0d: traffic from every entry, deparser always ready", cycle);
    pkt_len_min = 0;
    pkt_len_max = 16383;
    start_traffic(heads, 10);
    wait_cycles(1500);
    $display("cycle %0d: deparser ready 85%%", cycle);
    ready_percent = 85;
    start_traffic(heads, 0);
    wait_cycles(1500);
    drain();
    ready_percent = 100;
    check_idle_registers();
    require_outcomes(0, 0);
    if (headers_checked < 100)
      error($sformatf("only %0d IPv4 headers recomputed", headers_checked));
  endtask

  // deparser stalls
  task automatic test_backpressure();
    int heads [$];
    bit done;
    bit [255:0] value;
    longint sent_at;
    longint answered_at;
    longint stall;
    begin_run(4);
    add_singles(6, 20, LAYER_BYTES);
    add_mixed(6, 3);

    $display("cycle %0d: five-cycle stalls in mixed traffic", cycle);
    void'(heads_of(singles, mixed, heads));
    start_traffic(heads);
    for (int k = 0; k < 8; k++) begin
      wait_cycles(30 + random_below(20));
      stall_from = cycle + 2;
      stall_to = stall_from + 5;
    end
    drain();

    $display("cycle %0d: five-cycle stall in single-layer traffic", cycle);
    start_traffic(singles);
    wait_cycles(60);
    stall_from = cycle + 10;
    stall_to = stall_from + 5;
    window_from = stall_to;
    window_to = stall_to + 200;
    window_transfers = 0;
    wait_cycles(230);
    $display("after the stall: %0d transfers in 200 cycles", window_transfers);
    if (window_transfers != 200)
      error($sformatf("output did not resume at full rate: %0d transfers in 200 cycles", window_transfers));

    $display("cycle %0d: one-cycle stall", cycle);
    stall = cycle + 110;
    stall_from = stall;
    stall_to = stall + 1;
    window_from = stall - 100;
    window_to = stall + 100;
    window_transfers = 0;
    wait_cycles(230);
    $display("one-cycle stall: %0d transfers in 200 cycles", window_transfers);
    if (window_transfers < 199)
      error($sformatf("a one-cycle stall cost %0d pass slots", 200 - window_transfers));

    $display("cycle %0d: deparser ready 90%%", cycle);
    ready_percent = 90;
    measure(20, 2000);
    ready_percent = 100;
    $display("ready 90%%: %0d transfers in %0d ready cycles, rate %s", window_transfers, window_ready_cycles,
             ratio(window_transfers, 2000));
    if (window_transfers < window_ready_cycles - 1)
      error($sformatf("%0d transfers in %0d ready cycles", window_transfers, window_ready_cycles));

    $display("cycle %0d: long stall with a ring command waiting", cycle);
    stall_from = cycle + 5;
    stall_to = stall_from + 3500;
    wait_cycles(30);
    ring_command(0, SPACE_REGISTERS, PASS_LIMIT_ADDRESS, 0, done, value, sent_at, answered_at);
    $display("command answered after %0d cycles, done %0d", answered_at - sent_at, done);
    if (done)
      error("ring command carried out while the pipeline was held");
    while (cycle < stall_to + 10)
      @(negedge clk);
    ring_check(SPACE_REGISTERS, PASS_LIMIT_ADDRESS);
    measure(20, 200);
    if (window_transfers != 200)
      error($sformatf("%0d transfers in 200 cycles after the long stall", window_transfers));
    drain();
    check_idle_registers();
  endtask

  // port limits
  task automatic test_port_limits();
    int indices [$];
    int lengths [$];
    int looper;
    int admitted;
    int rejected = 0;
    longint lowered_at;
    longint loopers_left_at = 0;
    begin_run(4);
    add_singles(6, 8, LAYER_BYTES);
    for (int k = 0; k < 14; k++)
      lengths.push_back(random_range(1, 8));
    write_chain(lengths, indices);
    looper = indices[0];
    write_register(PASS_LIMIT_ADDRESS, 15);

    $display("cycle %0d: port 5 at limit 0, port 6 at limit 1, full rate on the others", cycle);
    write_register(PORT_LIMIT_ADDRESS + 5, 0);
    write_register(PORT_LIMIT_ADDRESS + 6, 1);
    traffic_ports = {5, 6, 5, 6};
    for (int port = 0; port < 32; port++)
      traffic_ports.push_back(port);
    start_traffic(singles);
    fork
      measure(50, 1500);
      begin
        wait_cycles(200);
        for (int k = 0; k < 3; k++) begin
          read_later(PORT_COUNT_ADDRESS + 5);
          read_later(PORT_COUNT_ADDRESS + 6);
        end
      end
    join
    $display("%0d transfers in 1500 cycles", window_transfers);
    if (window_transfers != 1500 - 6)
      error($sformatf("%0d transfers in 1500 cycles with six ring commands", window_transfers));
    drain();
    check_idle_registers();

    $display("cycle %0d: port 9 at limit 4, one descriptor per cycle", cycle);
    write_register(PORT_LIMIT_ADDRESS + 9, 4);
    traffic_ports = {9};
    start_traffic(singles);
    measure(20, 400);
    drain();
    admitted = 0;
    foreach (packets[serial])
      if (packets[serial].taken_at >= window_from && packets[serial].taken_at < window_to && packets[serial].admitted)
        admitted++;
    $display("port 9: %0d of %0d descriptors admitted", admitted, window_transfers);
    admitted = 0;

    $display("cycle %0d: limit of port 10 lowered from 4 to 2 with 4 packets counted", cycle);
    write_register(PORT_LIMIT_ADDRESS + 10, 4);
    ready_percent = 30;
    traffic_ports = {11};
    start_traffic(singles, 60);
    for (int k = 0; k < 4; k++)
      offer_queue.push_back(make_descriptor(looper, 10, 100));
    wait_cycles(12);
    write_register(PORT_LIMIT_ADDRESS + 10, 2);
    lowered_at = cycle;
    traffic_ports = {10, 10, 11};
    read_later(PORT_COUNT_ADDRESS + 10);
    wait_cycles(300);
    ready_percent = 100;
    drain();
    foreach (packets[serial])
      if (packets[serial].desc[10:0] == looper && packets[serial].left_at > loopers_left_at)
        loopers_left_at = packets[serial].left_at;
    foreach (packets[serial])
      if (packets[serial].desc[15:11] == 10 && packets[serial].taken_at > lowered_at
          && packets[serial].taken_at < loopers_left_at - 20) begin
        if (packets[serial].admitted)
          admitted++;
        else
          rejected++;
      end
    $display("port 10 under the lowered limit: %0d rejected, %0d admitted", rejected, admitted);
    if (rejected == 0 || admitted != 0)
      error("lowered limit of port 10 did not act at once");
    start_traffic(singles, 50, 40);
    drain();

    $display("cycle %0d: admission and release on one port, port 11 at limit 3", cycle);
    write_register(PORT_LIMIT_ADDRESS + 11, 3);
    traffic_ports = {11, 11, 11, 2};
    start_traffic(singles, 30);
    wait_cycles(800);
    drain();
    traffic_ports.delete();
    check_idle_registers();

    $display("cycle %0d: a different limit on every port, read back", cycle);
    for (int port = 0; port < 32; port++)
      write_register(PORT_LIMIT_ADDRESS + port, 8'(port * 37 + 100));
    for (int port = 0; port < 32; port++)
      ring_check(SPACE_REGISTERS, PORT_LIMIT_ADDRESS + port);

    // Send eight descriptors of a four-pass chain back to back, so that every one is decided before
    // the first returns for its second pass and no release falls within the burst.
    $display("cycle %0d: limits 0 to 7, a burst of eight descriptors on every port", cycle);
    lengths = {random_range(1, 8), random_range(1, 8), random_range(1, 8), random_range(1, 8)};
    write_chain(lengths, indices);
    for (int port = 0; port < 32; port++)
      write_register(PORT_LIMIT_ADDRESS + port, (port * 5 + 3) % 8);
    for (int port = 0; port < 32; port++) begin
      int unsigned first = next_serial;
      int limit = (port * 5 + 3) % 8;
      for (int k = 0; k < 8; k++)
        offer_queue.push_back(make_descriptor(indices[0], port, random_range(46, 1500)));
      drain();
      for (int k = 0; k < 8; k++)
        if (packets[first + k].admitted != (k < limit))
          error($sformatf("port %0d at limit %0d: descriptor %0d of a burst %s", port, limit, k,
                          packets[first + k].admitted ? "admitted" : "rejected"));
    end
    check_idle_registers();
  endtask

  // bad entries and marks
  task automatic test_bad_entries();
    int heads [$];
    int indices [$];
    int lengths [$];
    int too_long [$];
    int index;
    int head;
    int frag_loop;
    bit [63:0] entry;
    begin_run(4);
    add_singles(4, 8, LAYER_BYTES);
    heads = singles;

    $display("cycle %0d: writing bad entries", cycle);
    for (int bit_index = 0; bit_index < 7; bit_index++) begin
      index = new_entry();
      make_good(random_range(1, LAYER_BYTES), 0, 0, entry);
      entry[56 + bit_index] ^= 1;
      write_entry(index, entry);
      heads.push_back(index);
    end

    index = new_entry();
    make_good(LAYER_BYTES, 0, 0, entry);
    entry[56 + random_below(7)] ^= 1;
    write_entry(index, entry);
    head = new_entry();
    write_good(head, random_range(1, 40), index, 1);
    heads.push_back(head);

    too_long = {LAYER_BYTES + 1, 127};
    foreach (too_long[k]) begin
      index = new_entry();
      write_entry(index, entry_value(0, 0, template_ids[0], too_long[k], 0, 0, 0, 0, 0));
      heads.push_back(index);
    end
    head = new_entry();
    write_good(head, random_range(1, 30), index, 1);
    heads.push_back(head);

    for (int k = 0; k < 3; k++) begin
      int length = random_range(20, LAYER_BYTES);
      index = new_entry();
      write_entry(index, entry_value(0, 0, template_ids[1], length, 1, length - 19, 0, 0, 0));
      heads.push_back(index);
      length = random_range(8, LAYER_BYTES);
      index = new_entry();
      write_entry(index, entry_value(0, 0, template_ids[2], length, 0, 0, 1, length - 7, 0));
      heads.push_back(index);
      index = new_entry();
      write_entry(index, entry_value(0, 0, template_ids[3], length, 0, 63, 0, 63, 0));
      heads.push_back(index);
    end

    lengths = {LAYER_BYTES, LAYER_BYTES, LAYER_BYTES, LAYER_BYTES};
    write_chain(lengths, indices);
    heads.push_back(indices[0]);

    for (int profile = 1; profile <= 2; profile++)
      for (int k = 0; k < 2; k++) begin
        lengths = {random_range(10, LAYER_BYTES), random_range(10, LAYER_BYTES)};
        write_chain(lengths, indices, profile);
        heads.push_back(indices[0]);
        heads.push_back(indices[1]);
      end
    write_register(MTU_ADDRESS + 1, 32'h8000 | 320);
    write_register(MTU_ADDRESS + 2, 320);

    index = new_entry();
    write_good(index, random_range(1, 8), index, 1);
    heads.push_back(index);
    write_register(PASS_LIMIT_ADDRESS, 5);

    // a 250-byte packet on this loop misses MTU 320 on its fifth pass, where the pass limit is reached too
    frag_loop = new_entry();
    write_good(frag_loop, 16, frag_loop, 1, 2);
    write_register(PORT_LIMIT_ADDRESS + 31, 0);

    $display("cycle %0d: traffic over good and bad entries", cycle);
    pkt_len_min = 150;
    pkt_len_max = 400;
    for (int k = 0; k < 4; k++)
      offer_queue.push_back(make_descriptor(frag_loop, 3, 250));
    start_traffic(heads, 5);
    wait_cycles(1500);
    drain();
    check_idle_registers();

    $display("cycle %0d: stack budget above 128", cycle);
    lengths = {LAYER_BYTES, LAYER_BYTES, LAYER_BYTES, LAYER_BYTES};
    write_chain(lengths, indices);
    write_register(STACK_BUDGET_ADDRESS, 200);
    write_register(MTU_ADDRESS + 0, 16383);
    pkt_len_min = 0;
    pkt_len_max = 1000;
    start_traffic(indices, 0, 300);
    drain();
    $display("cycle %0d: stack budget 60", cycle);
    write_register(STACK_BUDGET_ADDRESS, 60);
    start_traffic(indices, 0, 300);
    drain();

    $display("cycle %0d: counters wrap", cycle);
    write_register(DROP_COUNT_ADDRESS + CAUSE_BAD_ENTRY, 32'hFFFF_FFFE);
    write_register(FRAG_COUNT_ADDRESS, 32'hFFFF_FFFF);
    write_register(DROP_COUNT_ADDRESS + CAUSE_PORT_LIMIT, 32'h1234_5678);
    note_counters();
    pkt_len_min = 150;
    pkt_len_max = 400;
    start_traffic(heads, 0, 200);
    drain();
    check_idle_registers();
    require_outcomes(0, 7);
  endtask

  // recirculation buffer under load
  task automatic test_buffer();
    int lengths [$];
    int long_chain [$];
    int indices [$];
    int heads [$];
    begin_run(2);
    write_register(PASS_LIMIT_ADDRESS, 15);
    for (int k = 0; k < 14; k++)
      lengths.push_back(random_range(0, 8));
    write_chain(lengths, long_chain);
    add_mixed(4, 2);
    for (int k = 0; k < 6; k++)
      heads.push_back(long_chain[0]);
    heads.push_back(long_chain[5]);
    heads.push_back(long_chain[10]);
    foreach (mixed[k])
      heads.push_back(mixed[k]);

    $display("cycle %0d: recirculating traffic at full offer", cycle);
    start_traffic(heads);
    for (int k = 0; k < 6; k++) begin
      wait_cycles(500);
      ring_check(SPACE_CHAIN, long_chain[k]);
      $display("cycle %0d: %0d packets in flight, peak %0d", cycle, in_flight, in_flight_peak);
    end
    $display("cycle %0d: deparser ready 60%%", cycle);
    ready_percent = 60;
    wait_cycles(2000);
    ready_percent = 100;
    drain();
    $display("peak of %0d packets in flight", in_flight_peak);
    if (in_flight_peak > 132)
      error($sformatf("%0d packets in flight, more than 128 credits, the skid and output buffers allow", in_flight_peak));
    check_idle_registers();
  endtask

  // ring protocol and every space in mid-traffic
  task automatic test_ring();
    bit done;
    bit [255:0] value;
    bit [255:0] data;
    longint sent_at;
    longint answered_at;
    longint first;
    int commands;
    int spare;
    int addresses [$];
    int held = 0;
    bit answered;
    bit [63:0] entry;
    begin_run(0);

    $display("cycle %0d: register map after reset", cycle);
    for (int address = 0; address < 'h50; address++)
      ring_check(SPACE_REGISTERS, address);
    addresses = {'h50, 'h5F, 'h60, 'h7F};
    foreach (addresses[k])
      ring_check(SPACE_REGISTERS, addresses[k]);

    setup_templates(4);
    add_singles(6, 20, LAYER_BYTES);
    add_mixed(2, 3);

    $display("cycle %0d: unlisted and read-only registers", cycle);
    write_register('h46, 32'hFFFF_FFFF);
    write_register('h48, 32'hFFFF_FFFF);
    write_register(PORT_COUNT_ADDRESS + 5, 7);
    write_register(MTU_ADDRESS + 3, 32'hFFFF_FFFF);
    write_register(PASS_LIMIT_ADDRESS, 32'hFFFF_FFF3);
    write_register(PORT_LIMIT_ADDRESS + 7, 32'hFFFF_FF07);
    addresses = {'h46, 'h48, PORT_COUNT_ADDRESS + 5, MTU_ADDRESS + 3, PASS_LIMIT_ADDRESS, STACK_BUDGET_ADDRESS,
                 PORT_LIMIT_ADDRESS + 7, PORT_LIMIT_ADDRESS + 8};
    foreach (addresses[k])
      ring_check(SPACE_REGISTERS, addresses[k]);
    write_register(PASS_LIMIT_ADDRESS, 8);
    write_register(PORT_LIMIT_ADDRESS + 7, 32'hFF);

    $display("cycle %0d: index bits above the table size and register address", cycle);
    write_register('h100 | PASS_LIMIT_ADDRESS, 9);
    ring_check(SPACE_REGISTERS, PASS_LIMIT_ADDRESS);
    ring_check(SPACE_REGISTERS, 'hAB_CD00 | PASS_LIMIT_ADDRESS);
    write_register(PASS_LIMIT_ADDRESS, 8);
    spare = new_entry();
    make_good(10, 0, 0, entry);
    ring_write(SPACE_CHAIN, spare | 'h80_0800, {192'b0, entry});
    ring_check(SPACE_CHAIN, spare);
    write_template(77 | 'h4_0200, -1, -1);
    ring_check(SPACE_TEMPLATE_LOW, 77);
    ring_check(SPACE_TEMPLATE_HIGH, 77);

    $display("cycle %0d: templates of both pairs on one row", cycle);
    write_template(256 + 77, 10, 30);
    addresses = {77, 256 + 77};
    foreach (addresses[k]) begin
      ring_check(SPACE_TEMPLATE_LOW, addresses[k]);
      ring_check(SPACE_TEMPLATE_HIGH, addresses[k]);
    end

    $display("cycle %0d: spaces 4 to 7", cycle);
    for (int space = 4; space < 8; space++)
      for (int write = 0; write < 2; write++) begin
        ring_command(write, space, 3, 0, done, value, sent_at, answered_at);
        if (done)
          error($sformatf("space %0d answered with done = 1", space));
      end

    $display("cycle %0d: one command of each space in mid-traffic", cycle);
    start_traffic(singles);
    wait_cycles(100);
    window_transfers = 0;
    window_from = cycle + 2;
    window_to = NEVER;
    first = window_from;
    commands = ring_commands;
    write_good(spare, 30, 0, 0);
    ring_check(SPACE_CHAIN, spare);
    write_template(77, 0, 20);
    ring_check(SPACE_TEMPLATE_LOW, 77);
    ring_check(SPACE_TEMPLATE_HIGH, 77);
    write_register(MTU_ADDRESS + 3, 1234);
    ring_check(SPACE_REGISTERS, MTU_ADDRESS + 3);
    wait_cycles(30);
    window_to = cycle + 1;
    commands = ring_commands - commands;
    $display("%0d transfers in %0d cycles with %0d ring commands", window_transfers, window_to - first, commands);
    if (window_transfers != int'(window_to - first) - commands)
      error($sformatf("%0d ring commands took %0d pass slots", commands, int'(window_to - first) - window_transfers));

    $display("cycle %0d: tables written under the traffic that uses them", cycle);
    write_good(singles[0], random_range(20, LAYER_BYTES), 0, 0, 1);
    write_template(template_ids[1], template_ip_offset[template_ids[1]], template_udp_offset[template_ids[1]]);
    write_register(MTU_ADDRESS + 1, 32'h8000 | 500);
    read_later(DROP_COUNT_ADDRESS + CAUSE_MTU);
    write_register(MTU_ADDRESS + 0, 900);
    read_later(FRAG_COUNT_ADDRESS);
    write_register(STACK_BUDGET_ADDRESS, 40);
    wait_cycles(200);
    write_register(STACK_BUDGET_ADDRESS, 128);
    write_register(PORT_LIMIT_ADDRESS + 4, 1);
    wait_cycles(200);
    drain();

    // Send a read of the parity drop counter, which this traffic leaves unchanged, 220 cycles before
    // the stall ends, and stall again 10 cycles after it ends. When the write was admitted before the
    // stall, the read waits until the write leaves, is then held in the pipeline, and must still be
    // answered with done = 1 and the counter's value.
    $display("cycle %0d: writes held past their time-out by a deparser stall, each followed by reads", cycle);
    start_traffic(singles);
    for (int k = 0; k < 10; k++) begin
      bit [63:0] old_value = chain_table[spare];
      bit [63:0] new_value;
      bit again;
      longint read_sent_at;
      longint first_end;
      make_good(random_range(1, LAYER_BYTES), 0, 0, new_value);
      fork
        ring_command(1, SPACE_CHAIN, spare, {192'b0, new_value}, done, value, sent_at, answered_at);
        begin
          wait_cycles(36 + 2 * k);
          stall_from = cycle + 1;
          stall_to = cycle + 2800;
        end
      join
      $display("cycle %0d: write %0d answered with done = %0d after %0d cycles", cycle, k, done, answered_at - sent_at);

      first_end = stall_to;
      while (cycle < first_end - 220)
        @(negedge clk);
      fork
        ring_command(0, SPACE_REGISTERS, DROP_COUNT_ADDRESS + CAUSE_PARITY, 0, again, value, read_sent_at, answered_at);
        begin
          while (cycle < first_end)
            @(negedge clk);
          stall_from = first_end + 10;
          stall_to = first_end + 310;
        end
      join
      $display("cycle %0d: counter read sent %0d cycles before the stall ended, answered with done = %0d after %0d cycles",
               cycle, first_end - read_sent_at, again, answered_at - read_sent_at);
      if (read_sent_at + 150 > first_end)
        error($sformatf("counter read sent at cycle %0d, too close to the end of the stall at %0d", read_sent_at, first_end));
      if (!again || value[31:0] != drop_count[CAUSE_PARITY])
        error($sformatf("counter read sent during the stall after a timed-out write: done %0d, data %h, expected %h",
                        again, value[31:0], drop_count[CAUSE_PARITY]));

      ring_command(0, SPACE_CHAIN, singles[k % 4], 0, again, value, sent_at, answered_at);
      if (!again || value[63:0] != chain_table[singles[k % 4]])
        error($sformatf("read after a timed-out write: done %0d, data %h", again, value[63:0]));
      ring_command(0, SPACE_CHAIN, spare, 0, again, value, sent_at, answered_at);
      if (!again)
        error("read of the written entry not done");
      else if (value[63:0] == new_value) begin
        chain_table[spare] = new_value;
        held += int'(!done);
      end
      else if (value[63:0] != old_value || done)
        error($sformatf("entry %0d reads %h after a write answered with done = %0d", spare, value[63:0], done));
    end
    $display("%0d of 10 writes took effect and were answered with done = 0", held);
    if (held == 0)
      error("no write was admitted and then held past its time-out");
    drain();

    $display("cycle %0d: frames for other nodes and responses", cycle);
    start_traffic(singles, 20);
    for (int k = 0; k < 4; k++) begin
      bit [31:0] header = command_header(k % 2, 1 + random_below(3), random32());
      header[31:30] = ring_node_id + 2'(1 + k % 3);
      for (int word = 0; word < 8; word++)
        data[32*word +: 32] = random32();
      send_frame(header, data, frame_data_words(header));
      header = command_header(0, SPACE_CHAIN, random32()) | 32'h2800_0000;
      send_frame(header, data, frame_data_words(header));
    end
    send_frame(command_header(0, SPACE_CHAIN, singles[1]), 0, 0);
    send_frame({ring_node_id + 2'd1, 1'b0, 1'b1, 1'b0, 3'(SPACE_TEMPLATE_LOW), 24'(5)}, data, 8);
    wait_response(command_header(0, SPACE_CHAIN, singles[1]), done, value, answered);
    if (!answered || !done)
      error("no response after a forwarded frame");
    else if (value[63:0] != chain_table[singles[1]])
      error("read behind a forwarded frame returned wrong data");
    expect_silence(20);
    $display("%0d words forwarded", forwarded_words);

    $display("cycle %0d: command while the node is answering", cycle);
    send_frame(command_header(0, SPACE_REGISTERS, MTU_ADDRESS + 3), 0, 0);
    send_frame(command_header(1, SPACE_REGISTERS, MTU_ADDRESS + 2), 32'h8000_0111, 1);
    wait_response(command_header(0, SPACE_REGISTERS, MTU_ADDRESS + 3), done, value, answered);
    if (!answered)
      error("no response to the first of two commands");
    expect_silence(60);
    ring_check(SPACE_REGISTERS, MTU_ADDRESS + 2);

    $display("cycle %0d: frame cut short", cycle);
    send_frame(command_header(1, SPACE_CHAIN, spare), 64'h1234_5678_9ABC_DEF0, 2, 1);
    expect_silence(60);
    ring_check(SPACE_CHAIN, spare);
    drain();
    check_idle_registers();
  endtask

  // core reset
  task automatic test_core_reset();
    int heads [$];
    int addresses [$];
    int entry;
    bit done;
    bit [255:0] value;
    longint sent_at;
    longint answered_at;
    int answered_done = 0;
    begin_run(4);
    add_singles(6, 10, LAYER_BYTES);
    add_mixed(4, 3);
    void'(heads_of(singles, mixed, heads));
    entry = singles[2];
    write_register(PASS_LIMIT_ADDRESS, 12);
    write_register(STACK_BUDGET_ADDRESS, 100);
    write_register(MTU_ADDRESS + 1, 32'h8000 | 900);
    write_register(PORT_LIMIT_ADDRESS + 3, 2);

    $display("cycle %0d: core reset in mid-traffic and mid-handshake", cycle);
    start_traffic(heads);
    wait_cycles(300);
    reset_core(6, 1);
    wait_cycles(3);
    if (!reset_transfer)
      error("no input transfer at the edge where reset was first sampled");
    wait_cycles(20);
    begin
      longint first_in = NEVER;
      foreach (packets[serial])
        if (packets[serial].taken_at > last_reset_edge && packets[serial].taken_at < first_in)
          first_in = packets[serial].taken_at;
      $display("reset from edge %0d to %0d, first descriptor taken at edge %0d", last_reset_edge, reset_end_edge, first_in);
      if (first_in != reset_end_edge + 2)
        error($sformatf("first descriptor after reset taken at edge %0d, not %0d", first_in, reset_end_edge + 2));
    end
    wait_cycles(300);
    drain();
    wait_cycles(100);
    check_idle_registers();
    addresses = {PASS_LIMIT_ADDRESS, STACK_BUDGET_ADDRESS, MTU_ADDRESS + 1, PORT_LIMIT_ADDRESS + 3};
    foreach (addresses[k])
      ring_check(SPACE_REGISTERS, addresses[k]);

    $display("cycle %0d: ring reads overlapping a core reset", cycle);
    start_traffic(heads, 20);
    for (int k = 0; k < 32; k++) begin
      int target = k % 2 == 0 ? entry : singles[3];
      fork
        begin
          ring_command(0, SPACE_CHAIN, target, 0, done, value, sent_at, answered_at);
          answered_done += int'(done);
          if (done && value[63:0] != chain_table[target])
            error($sformatf("read of entry %0d overlapping a core reset returned %h with done = 1", target,
                            value[63:0]));
        end
        begin
          wait_cycles(4 * k);
          reset_core(k % 2 == 0 ? 1 : 1 + (k % 8) * 10);
        end
      join
      wait_cycles(150);
    end
    $display("%0d of 32 reads overlapping a core reset answered with done = 1", answered_done);

    $display("cycle %0d: ring command while the core is in reset", cycle);
    fork
      reset_core(700);
      begin
        wait_cycles(100);
        ring_command(0, SPACE_CHAIN, entry, 0, done, value, sent_at, answered_at);
        if (done)
          error("command answered with done = 1 while the core was in reset");
      end
    join
    $display("cycle %0d: ring command in the first cycles after a core reset", cycle);
    reset_core(20);
    ring_command(0, SPACE_CHAIN, entry, 0, done, value, sent_at, answered_at);
    if (done)
      error("command sent as a core reset ended answered with done = 1");
    wait_cycles(80);
    ring_check(SPACE_CHAIN, entry);
    write_register(PASS_LIMIT_ADDRESS, 10);
    ring_check(SPACE_REGISTERS, PASS_LIMIT_ADDRESS);

    $display("cycle %0d: one-cycle core reset in mid-traffic", cycle);
    start_traffic(heads);
    wait_cycles(150);
    reset_core(1);
    wait_cycles(300);
    drain();
    wait_cycles(100);
    check_idle_registers();
  endtask

  // ring reset
  task automatic test_ring_reset();
    int spare;
    bit [63:0] old_value;
    bit [63:0] new_value;
    bit [255:0] value;
    bit done;
    int window = 400;
    begin_run(4);
    add_singles(6, 10, LAYER_BYTES);
    spare = new_entry();
    write_good(spare, 12, 0, 0);

    $display("cycle %0d: ring reset in mid-traffic", cycle);
    start_traffic(singles);
    fork
      measure(20, window);
      begin
        ring_idle(5);
        reset_ring(20);
      end
    join
    $display("%0d transfers in %0d cycles around a ring reset", window_transfers, window);
    if (window_transfers != window)
      error($sformatf("core slowed during ring reset: %0d transfers in %0d cycles", window_transfers, window));

    $display("cycle %0d: ring reset in mid-frame", cycle);
    old_value = chain_table[spare];
    make_good(14, 0, 0, new_value);
    fork
      send_frame(command_header(1, SPACE_CHAIN, spare), {192'b0, new_value}, 2);
      begin
        ring_idle(2);
        reset_ring(3);
      end
    join
    expect_silence(60);
    ring_check(SPACE_CHAIN, spare);

    $display("cycle %0d: command sent during ring reset", cycle);
    fork
      reset_ring(8);
      send_frame(command_header(1, SPACE_CHAIN, spare), {192'b0, new_value}, 2);
    join
    expect_silence(60);
    ring_check(SPACE_CHAIN, spare);

    for (int delay = 1; delay <= 16; delay += 3) begin
      bit answered;
      $display("cycle %0d: ring reset %0d ring cycles after a write, then a command at once", cycle, delay);
      old_value = chain_table[spare];
      make_good(random_range(1, LAYER_BYTES), 0, 0, new_value);
      send_frame(command_header(1, SPACE_CHAIN, spare), {192'b0, new_value}, 2);
      ring_idle(delay - 1);
      @(negedge ring_clk);
      ring_rst = 1;
      repeat (2) @(negedge ring_clk);
      ring_rst = 0;
      ring_in_valid = 1;
      ring_in_data = command_header(0, SPACE_CHAIN, spare);
      @(negedge ring_clk);
      ring_in_valid = 0;
      responses.delete();
      ring_commands++;
      wait_response(command_header(0, SPACE_CHAIN, spare), done, value, answered);
      if (!answered || !done)
        error($sformatf("command in the first cycle after ring reset: answered %0d, done %0d", answered, done));
      else if (value[63:0] != old_value && value[63:0] != new_value)
        error($sformatf("entry %0d reads %h after an abandoned write, neither %h nor %h", spare, value[63:0], old_value,
                        new_value));
      else
        chain_table[spare] = value[63:0];
      expect_silence(30);
    end

    // A header sampled in the last cycle of a ring reset is ignored, so the command that follows
    // it at once is a new frame and must be answered.
    for (int kind = 0; kind < 3; kind++) begin
      bit answered;
      bit [31:0] stray;
      $display("cycle %0d: header %0d in the last cycle of a ring reset, then a command at once", cycle, kind);
      case (kind)
        0: stray = {2'(ring_node_id + 2'd1), 1'b0, 1'b1, 1'b0, 3'(SPACE_TEMPLATE_LOW), 24'(spare)};
        1: stray = command_header(1, SPACE_REGISTERS, STACK_BUDGET_ADDRESS);
        default: stray = {2'(ring_node_id + 2'd2), 1'b1, 1'b0, 1'b1, 3'(SPACE_CHAIN), 24'(spare)};
      endcase
      @(negedge ring_clk);
      ring_rst = 1;
      @(negedge ring_clk);
      ring_in_valid = 1;
      ring_in_data = stray;
      @(negedge ring_clk);
      ring_rst = 0;
      ring_in_data = command_header(0, SPACE_CHAIN, spare);
      @(negedge ring_clk);
      ring_in_valid = 0;
      ring_in_data = random32();
      responses.delete();
      ring_commands++;
      wait_response(command_header(0, SPACE_CHAIN, spare), done, value, answered);
      if (!answered || !done)
        error($sformatf("command after a header in the last ring reset cycle: answered %0d, done %0d", answered, done));
      else if (value[63:0] != chain_table[spare])
        error($sformatf("entry %0d reads %h after a ring reset, expected %h", spare, value[63:0], chain_table[spare]));
      expect_silence(30);
    end
    ring_check(SPACE_CHAIN, spare);
    drain();
    check_idle_registers();
  endtask

  // random mixes
  task automatic test_random();
    int heads [$];
    int bad [$];
    int index;
    bit [63:0] entry;
    begin_run(6);
    add_singles(6, 0, LAYER_BYTES);
    add_mixed(6, 4);
    for (int profile = 1; profile <= 2; profile++) begin
      int lengths [$] = {random_range(1, LAYER_BYTES), random_range(1, LAYER_BYTES)};
      int indices [$];
      write_chain(lengths, indices, profile);
      singles.push_back(indices[0]);
    end
    for (int k = 0; k < 3; k++) begin
      index = new_entry();
      make_good(random_range(1, LAYER_BYTES), 0, 0, entry);
      if (k == 0)
        entry[56 + random_below(7)] ^= 1;
      else
        entry[27:21] = 7'(LAYER_BYTES + k);
      write_entry(index, k == 0 ? entry : {entry[63], parity_of(entry), entry[55:0]});
      bad.push_back(index);
    end
    for (int k = 0; k < 4; k++)
      spare_entries.push_back(new_entry());
    write_register(MTU_ADDRESS + 1, 32'h8000 | random_range(600, 1500));
    write_register(MTU_ADDRESS + 2, random_range(600, 1500));

    for (int phase = 0; phase < 6; phase++) begin
      longint phase_end;
      heads = singles;
      foreach (mixed[k])
        if (chance(70))
          heads.push_back(mixed[k]);
      if (chance(50))
        foreach (bad[k])
          heads.push_back(bad[k]);
      ready_percent = chance(30) ? 100 : random_range(60, 100);
      traffic_ports.delete();
      if (chance(50))
        for (int k = 0; k < 4; k++)
          traffic_ports.push_back(random_below(32));
      $display("cycle %0d: phase %0d, %0d heads, gap %0d%%, ready %0d%%", cycle, phase, heads.size(), phase * 5, ready_percent);
      start_traffic(heads, phase * 5);
      phase_end = cycle + random_range(400, 800);
      while (cycle < phase_end) begin
        case (random_below(4))
          0: ring_check(SPACE_CHAIN, singles[random_below(singles.size())]);
          1: ring_check(SPACE_TEMPLATE_HIGH, template_ids[random_below(template_ids.size())]);
          2: write_good(spare_entries[random_below(4)], random_range(0, LAYER_BYTES), 0, 0);
          default: read_later(DROP_COUNT_ADDRESS + random_range(1, 6));
        endcase
        wait_cycles(random_range(20, 120));
      end
      drain();
      ready_percent = 100;
      write_register(PASS_LIMIT_ADDRESS, random_range(2, 15));
      write_register(STACK_BUDGET_ADDRESS, random_range(40, 255));
      for (int k = 0; k < 3; k++)
        write_register(PORT_LIMIT_ADDRESS + random_below(32), random_below(6));
    end
    traffic_ports.delete();
    check_idle_registers();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": begin watchdog_cycles = 40000; test_workload(); end
      "chains": begin watchdog_cycles = 40000; test_chains(); end
      "backpressure": begin watchdog_cycles = 40000; test_backpressure(); end
      "port_limits": begin watchdog_cycles = 80000; test_port_limits(); end
      "bad_entries": begin watchdog_cycles = 40000; test_bad_entries(); end
      "buffer": begin watchdog_cycles = 40000; test_buffer(); end
      "ring": begin watchdog_cycles = 100000; test_ring(); end
      "core_reset": begin watchdog_cycles = 40000; test_core_reset(); end
      "ring_reset": begin watchdog_cycles = 40000; test_ring_reset(); end
      "random": begin watchdog_cycles = 60000; test_random(); end
      default: error($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    #0;
    random_state ^= 64'(seed) * 64'hD1B5_4A32_D192_ED03;
    void'(random32());
    $display("test %s, seed %0d, clk %0.3f ns, LAYER_BYTES %0d", test_name, seed, period_ns, LAYER_BYTES);
    if (LAYER_BYTES < 40 || LAYER_BYTES > 64)
      error($sformatf("LAYER_BYTES %0d is outside 40 to 64", LAYER_BYTES));
    run_test();
    finish_run();
  end

endmodule
