// Lamoni reference model

package lamoni_model;

  localparam int LAYER_BYTES = lamoni_pkg::LAYER_BYTES;
  localparam int ENTRIES = 2048;
  localparam int TEMPLATES = 512;
  localparam int PORTS = 32;
  localparam int STACK_BYTES = 128;

  // drop causes
  localparam int CAUSE_NONE = 0;
  localparam int CAUSE_PORT_LIMIT = 1;
  localparam int CAUSE_PARITY = 2;
  localparam int CAUSE_BAD_ENTRY = 3;
  localparam int CAUSE_STACK_BUDGET = 4;
  localparam int CAUSE_MTU = 5;
  localparam int CAUSE_PASS_LIMIT = 6;

  // register map
  localparam int PORT_LIMIT_ADDRESS = 'h00;
  localparam int PORT_COUNT_ADDRESS = 'h20;
  localparam int MTU_ADDRESS = 'h40;
  localparam int STACK_BUDGET_ADDRESS = 'h44;
  localparam int PASS_LIMIT_ADDRESS = 'h45;
  localparam int DROP_COUNT_ADDRESS = 'h48;
  localparam int FRAG_COUNT_ADDRESS = 'h4F;

  // ring spaces
  localparam int SPACE_REGISTERS = 0;
  localparam int SPACE_CHAIN = 1;
  localparam int SPACE_TEMPLATE_LOW = 2;
  localparam int SPACE_TEMPLATE_HIGH = 3;

  typedef struct {
    bit [1023:0] stack;
    bit [127:0] descriptor;
    int passes;
    int pushed;
    bit [10:0] entry_of_pass [16];
  } result_t;

  // tables and registers
  bit [63:0] chain_table [ENTRIES];
  bit [511:0] template_table [TEMPLATES];
  bit [7:0] port_limit [PORTS];
  bit [15:0] mtu [4];
  bit [7:0] stack_budget;
  bit [3:0] pass_limit;
  bit [31:0] drop_count [1:6];
  bit [31:0] frag_count;

  function automatic void reset_registers();
    foreach (port_limit[port])
      port_limit[port] = 8'hFF;
    foreach (mtu[profile])
      mtu[profile] = 16'h3FFF;
    stack_budget = 8'h80;
    pass_limit = 4'h8;
    foreach (drop_count[cause])
      drop_count[cause] = 0;
    frag_count = 0;
  endfunction

  // register access
  function automatic bit register_listed(int address);
    return address < 'h40
        || (address >= MTU_ADDRESS && address < MTU_ADDRESS + 4)
        || address == STACK_BUDGET_ADDRESS
        || address == PASS_LIMIT_ADDRESS
        || (address > DROP_COUNT_ADDRESS && address <= DROP_COUNT_ADDRESS + 6)
        || address == FRAG_COUNT_ADDRESS;
  endfunction

  function automatic bit is_port_count(int address);
    return address >= PORT_COUNT_ADDRESS && address < PORT_COUNT_ADDRESS + PORTS;
  endfunction

  // PORT_COUNT reads return 0 here, because the count depends on pipeline timing
  function automatic bit [31:0] register_read(int address);
    if (address < PORT_COUNT_ADDRESS)
      return {24'b0, port_limit[address]};
    if (address >= MTU_ADDRESS && address < MTU_ADDRESS + 4)
      return {16'b0, mtu[address - MTU_ADDRESS] & 16'hBFFF};
    if (address == STACK_BUDGET_ADDRESS)
      return {24'b0, stack_budget};
    if (address == PASS_LIMIT_ADDRESS)
      return {28'b0, pass_limit};
    if (address > DROP_COUNT_ADDRESS && address <= DROP_COUNT_ADDRESS + 6)
      return drop_count[address - DROP_COUNT_ADDRESS];
    if (address == FRAG_COUNT_ADDRESS)
      return frag_count;
    return 0;
  endfunction

  function automatic void register_write(int address, bit [31:0] data);
    if (address < PORT_COUNT_ADDRESS)
      port_limit[address] = data[7:0];
    else if (address >= MTU_ADDRESS && address < MTU_ADDRESS + 4)
      mtu[address - MTU_ADDRESS] = data[15:0] & 16'hBFFF;
    else if (address == STACK_BUDGET_ADDRESS)
      stack_budget = data[7:0];
    else if (address == PASS_LIMIT_ADDRESS)
      pass_limit = data[3:0];
    else if (address > DROP_COUNT_ADDRESS && address <= DROP_COUNT_ADDRESS + 6)
      drop_count[address - DROP_COUNT_ADDRESS] = data;
    else if (address == FRAG_COUNT_ADDRESS)
      frag_count = data;
  endfunction

  // table access by ring space
  function automatic bit [255:0] space_read(int space, int index);
    case (space)
      SPACE_REGISTERS: return {224'b0, register_read(index & 'hFF)};
      SPACE_CHAIN: return {192'b0, chain_table[index[10:0]]};
      SPACE_TEMPLATE_LOW: return template_table[index[8:0]][255:0];
      SPACE_TEMPLATE_HIGH: return template_table[index[8:0]][511:256];
      default: return 0;
    endcase
  endfunction

  function automatic void space_write(int space, int index, bit [255:0] data);
    case (space)
      SPACE_REGISTERS: register_write(index & 'hFF, data[31:0]);
      SPACE_CHAIN: chain_table[index[10:0]] = data[63:0];
      SPACE_TEMPLATE_LOW: template_table[index[8:0]][255:0] = data;
      SPACE_TEMPLATE_HIGH: template_table[index[8:0]][511:256] = data;
      default: ;
    endcase
  endfunction

  function automatic int data_words(int space);
    case (space)
      SPACE_REGISTERS: return 1;
      SPACE_CHAIN: return 2;
      SPACE_TEMPLATE_LOW: return 8;
      SPACE_TEMPLATE_HIGH: return 8;
      default: return 0;
    endcase
  endfunction

  // chain entry fields
  function automatic int entry_next(bit [63:0] entry);
    return int'(entry[10:0]);
  endfunction

  function automatic bit entry_next_valid(bit [63:0] entry);
    return entry[11];
  endfunction

  function automatic int entry_template(bit [63:0] entry);
    return int'(entry[20:12]);
  endfunction

  function automatic int entry_layer_len(bit [63:0] entry);
    return int'(entry[27:21]);
  endfunction

  function automatic bit entry_ip_en(bit [63:0] entry);
    return entry[28];
  endfunction

  function automatic int entry_ip_off(bit [63:0] entry);
    return int'(entry[34:29]);
  endfunction

  function automatic bit entry_udp_en(bit [63:0] entry);
    return entry[35];
  endfunction

  function automatic int entry_udp_off(bit [63:0] entry);
    return int'(entry[41:36]);
  endfunction

  function automatic int entry_mtu_profile(bit [63:0] entry);
    return int'(entry[43:42]);
  endfunction

  function automatic bit [6:0] parity_of(bit [63:0] entry);
    bit [6:0] parity;
    for (int i = 0; i < 7; i++)
      parity[i] = ^entry[8*i +: 8];
    return parity;
  endfunction

  function automatic bit entry_parity_ok(bit [63:0] entry);
    return parity_of(entry) == entry[62:56];
  endfunction

  function automatic bit entry_bad(bit [63:0] entry);
    int length = entry_layer_len(entry);
    if (length > LAYER_BYTES)
      return 1;
    if (entry_ip_en(entry) && entry_ip_off(entry) + 20 > length)
      return 1;
    if (entry_udp_en(entry) && entry_udp_off(entry) + 8 > length)
      return 1;
    return 0;
  endfunction

  // one's complement arithmetic
  function automatic bit [15:0] ones_add(bit [15:0] a, bit [15:0] b);
    bit [16:0] sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'b0, sum[16]};
  endfunction

  function automatic bit [15:0] checksum_update(bit [15:0] checksum, bit [15:0] old_value, bit [15:0] new_value);
    return ~ones_add(ones_add(~checksum, ~old_value), new_value);
  endfunction

  function automatic bit [7:0] byte_of(bit [511:0] layer, int index);
    return layer[8*index +: 8];
  endfunction

  // length fields and checksum
  function automatic bit [511:0] fixup(bit [511:0] layer, bit [63:0] entry, int inner);
    bit [511:0] result = layer;
    int length = entry_layer_len(entry);
    if (entry_ip_en(entry)) begin
      int offset = entry_ip_off(entry);
      bit [15:0] total = 16'(length - offset + inner);
      bit [15:0] old_total = {byte_of(layer, offset + 2), byte_of(layer, offset + 3)};
      bit [15:0] old_checksum = {byte_of(layer, offset + 10), byte_of(layer, offset + 11)};
      bit [15:0] checksum = checksum_update(old_checksum, old_total, total);
      result[8*(offset + 2) +: 8] = total[15:8];
      result[8*(offset + 3) +: 8] = total[7:0];
      result[8*(offset + 10) +: 8] = checksum[15:8];
      result[8*(offset + 11) +: 8] = checksum[7:0];
    end
    if (entry_udp_en(entry)) begin
      int offset = entry_udp_off(entry);
      bit [15:0] udp_length = 16'(length - offset + inner);
      result[8*(offset + 4) +: 8] = udp_length[15:8];
      result[8*(offset + 5) +: 8] = udp_length[7:0];
    end
    return result;
  endfunction

  // push one layer onto the stack
  function automatic bit [1023:0] push(bit [1023:0] stack, bit [511:0] layer, int length);
    bit [1023:0] result = stack << (8 * length);
    for (int i = 0; i < length; i++)
      result[8*i +: 8] = layer[8*i +: 8];
    return result;
  endfunction

  // whole packet, with the tables and registers as they stand
  function automatic result_t process(bit [127:0] descriptor, bit admitted);
    result_t result;
    int entry_index = int'(descriptor[10:0]);
    int pkt_len = int'(descriptor[29:16]);
    int stack_len = 0;
    int passes = 0;
    int cause = CAUSE_NONE;
    bit frag_needed = 0;
    int budget = stack_budget < STACK_BYTES ? int'(stack_budget) : STACK_BYTES;

    result.stack = 0;
    result.pushed = 0;

    if (!admitted) begin
      passes = 1;
      cause = CAUSE_PORT_LIMIT;
      result.entry_of_pass[0] = descriptor[10:0];
    end

    while (admitted) begin
      bit [63:0] entry = chain_table[entry_index];
      int length = entry_layer_len(entry);
      result.entry_of_pass[passes] = 11'(entry_index);
      passes++;

      // entry, stack, MTU and pass-limit checks in order
      if (!entry_parity_ok(entry))
        cause = CAUSE_PARITY;
      else if (entry_bad(entry))
        cause = CAUSE_BAD_ENTRY;
      else if (stack_len + length > budget)
        cause = CAUSE_STACK_BUDGET;
      else if (pkt_len + stack_len + length > int'(mtu[entry_mtu_profile(entry)][13:0])) begin
        if (mtu[entry_mtu_profile(entry)][15])
          cause = CAUSE_MTU;
        else
          frag_needed = 1;
      end
      else if (entry_next_valid(entry) && passes >= int'(pass_limit))
        cause = CAUSE_PASS_LIMIT;
      if (cause != CAUSE_NONE || frag_needed)
        break;

      // push the fixed-up layer
      result.stack = push(result.stack, fixup(template_table[entry_template(entry)], entry, pkt_len + stack_len), length);
      stack_len += length;
      result.pushed = passes;

      if (!entry_next_valid(entry))
        break;
      entry_index = entry_next(entry);
    end

    result.passes = passes;
    result.descriptor = 0;
    result.descriptor[10:0] = result.entry_of_pass[passes - 1];
    result.descriptor[15:11] = descriptor[15:11];
    result.descriptor[29:16] = descriptor[29:16];
    result.descriptor[37:30] = 8'(stack_len);
    result.descriptor[41:38] = 4'(passes);
    result.descriptor[42] = cause != CAUSE_NONE;
    result.descriptor[43] = frag_needed;
    result.descriptor[46:44] = 3'(cause);
    result.descriptor[127:48] = descriptor[127:48];
    return result;
  endfunction

  // drop and fragment counters, updated for every packet that leaves
  function automatic void count(bit [127:0] descriptor);
    if (descriptor[42] && descriptor[46:44] >= 1 && descriptor[46:44] <= 6)
      drop_count[descriptor[46:44]] += 1;
    if (descriptor[43])
      frag_count += 1;
  endfunction

endpackage
