// Encapsulation package

package lamoni_pkg;

  // Layer datapath width, 40 to 64 bytes
  parameter int LAYER_BYTES = 40;
  localparam int LAYER_WIDTH = 8 * LAYER_BYTES;
  localparam int LAYER_COLUMNS = (LAYER_BYTES + 31) / 32;

  // IPv4 header offsets whose total length field starts inside the layer
  localparam int IP_POSITIONS = LAYER_BYTES - 2;

  // Stack and descriptor
  localparam int STACK_BYTES = 128;
  localparam int STACK_WIDTH = 8 * STACK_BYTES;
  localparam int STACK_COLUMNS = STACK_BYTES / 32;
  localparam int DESC_WIDTH = 128;
  localparam int META_WIDTH = 80;

  // Tables and buffer
  localparam int PORTS = 32;
  localparam int CHAIN_BANKS = 8;
  localparam int TEMPLATE_PAIRS = 2;
  localparam int BUFFER_BANKS = 2;
  localparam int BANK_SLOTS = 64;
  localparam int BUFFER_SLOTS = BUFFER_BANKS * BANK_SLOTS;
  localparam int CONTROL_WIDTH = 256;

  // Descriptor, also the control word layout
  typedef struct packed {
    logic [META_WIDTH-1:0] meta;
    logic                  zero;
    logic [2:0]            cause;
    logic                  frag;
    logic                  drop;
    logic [3:0]            passes;
    logic [7:0]            stack_len;
    logic [13:0]           pkt_len;
    logic [4:0]            port;
    logic [10:0]           entry;
  } desc_t;

  // Chain table entry
  typedef struct packed {
    logic        reserved_high;
    logic [6:0]  parity;
    logic [11:0] reserved_low;
    logic [1:0]  mtu_profile;
    logic [5:0]  udp_off;
    logic        udp_en;
    logic [5:0]  ip_off;
    logic        ip_en;
    logic [6:0]  layer_len;
    logic [8:0]  template_pointer;
    logic        next_valid;
    logic [10:0] next;
  } chain_entry_t;

  // Buffer slot, bank in the top bit
  typedef struct packed {
    logic       bank;
    logic [5:0] index;
  } slot_t;

  // Pass state carried through the stages
  typedef struct packed {
    logic [META_WIDTH-1:0] meta;
    logic [13:0]           pkt_len;
    logic [4:0]            port;
    logic [10:0]           entry;
    logic [7:0]            stack_len;
    logic [3:0]            passes;
    logic                  command;
    logic                  counted;
    logic                  recirc;
    slot_t                 old_slot;
    slot_t                 new_slot;
    logic                  drop;
    logic                  frag;
    logic [2:0]            cause;
    logic                  finished;
  } pass_t;

  // Drop causes
  localparam logic [2:0] CAUSE_PORT_LIMIT = 3'd1;
  localparam logic [2:0] CAUSE_PARITY = 3'd2;
  localparam logic [2:0] CAUSE_BAD_ENTRY = 3'd3;
  localparam logic [2:0] CAUSE_STACK_BUDGET = 3'd4;
  localparam logic [2:0] CAUSE_MTU = 3'd5;
  localparam logic [2:0] CAUSE_PASS_LIMIT = 3'd6;

  // Ring address spaces
  localparam logic [1:0] SPACE_REGISTERS = 2'd0;
  localparam logic [1:0] SPACE_CHAIN = 2'd1;
  localparam logic [1:0] SPACE_TEMPLATE_LOW = 2'd2;
  localparam logic [1:0] SPACE_TEMPLATE_HIGH = 2'd3;

  // Register map
  localparam logic [10:0] ADDRESS_MTU = 11'h040;
  localparam logic [10:0] ADDRESS_STACK_BUDGET = 11'h044;
  localparam logic [10:0] ADDRESS_PASS_LIMIT = 11'h045;
  localparam logic [10:0] ADDRESS_DROP_COUNT = 11'h048;
  localparam logic [10:0] ADDRESS_FRAG_COUNT = 11'h04F;

  // Registers served in ADMIT (port limits and counts)
  function automatic logic admit_register(input logic [10:0] address);
    return address[10:6] == 5'd0;
  endfunction

  // Registers served in TEMPLATE (MTU, stack budget, pass limit)
  function automatic logic template_register(input logic [10:0] address);
    return address[10:3] == 8'h08;
  endfunction

endpackage
