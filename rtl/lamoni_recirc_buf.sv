// Recirculation buffer macros

module lamoni_recirc_buf
  import lamoni_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         hold,
  input  logic                         control_read,
  input  slot_t                        control_read_slot,
  input  logic                         control_write,
  input  logic                         control_write_bank,
  input  logic [BUFFER_BANKS-1:0][5:0] control_write_index,
  input  logic [CONTROL_WIDTH-1:0]     control_write_data,
  input  logic                         control_select,
  output logic [CONTROL_WIDTH-1:0]     control_read_data,
  input  logic                         stack_read,
  input  slot_t                        stack_read_slot,
  input  logic                         stack_write,
  input  slot_t                        stack_write_slot,
  input  logic [STACK_WIDTH-1:0]       stack_write_data,
  output logic [STACK_WIDTH-1:0]       stack_bank0,
  output logic [STACK_WIDTH-1:0]       stack_bank1
);

  logic [BUFFER_BANKS-1:0][CONTROL_WIDTH-1:0] control_data;
  logic [BUFFER_BANKS-1:0][STACK_WIDTH-1:0]   stack_data;

  for (genvar bank = 0; bank < BUFFER_BANKS; bank++) begin : g_bank
    logic       control_read_here;
    logic       control_write_here;
    logic [5:0] control_address;
    logic       stack_read_here;
    logic       stack_write_here;
    logic [5:0] stack_address;

    // Steer the control access
    // A write goes to the bank's own pre-allocated slot, so no slot mux sits in its path.
    assign control_read_here = control_read & (control_read_slot.bank == bank[0]);
    assign control_write_here = control_write & (control_write_bank == bank[0]);
    assign control_address = control_write_here ? control_write_index[bank] : control_read_slot.index;

    lamoni_sram_64x256 u_control (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (control_read_here | control_write_here),
      .write     (control_write_here),
      .address   (control_address),
      .write_data(control_write_data),
      .read_data (control_data[bank])
    );

    // Steer the stack access
    assign stack_read_here = stack_read & (stack_read_slot.bank == bank[0]);
    assign stack_write_here = stack_write & (stack_write_slot.bank == bank[0]);
    assign stack_address = stack_write_here ? stack_write_slot.index : stack_read_slot.index;

    lamoni_sram_64x256 u_stack0 (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (stack_read_here | stack_write_here),
      .write     (stack_write_here),
      .address   (stack_address),
      .write_data(stack_write_data[255:0]),
      .read_data (stack_data[bank][255:0])
    );

    lamoni_sram_64x256 u_stack1 (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (stack_read_here | stack_write_here),
      .write     (stack_write_here),
      .address   (stack_address),
      .write_data(stack_write_data[511:256]),
      .read_data (stack_data[bank][511:256])
    );

    lamoni_sram_64x256 u_stack2 (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (stack_read_here | stack_write_here),
      .write     (stack_write_here),
      .address   (stack_address),
      .write_data(stack_write_data[767:512]),
      .read_data (stack_data[bank][767:512])
    );

    lamoni_sram_64x256 u_stack3 (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (stack_read_here | stack_write_here),
      .write     (stack_write_here),
      .address   (stack_address),
      .write_data(stack_write_data[1023:768]),
      .read_data (stack_data[bank][1023:768])
    );

    // Check the bank rule
    // A read and a write on one macro in one cycle means the four-cycle offset between the
    // control and stack timelines has been broken.
    always_ff @(posedge clk) begin
      if (!rst && !hold) begin
        assert (!(control_read_here && control_write_here))
        else $error("control macro of bank %0d read and written in one cycle", bank);
        assert (!(stack_read_here && stack_write_here))
        else $error("stack macros of bank %0d read and written in one cycle", bank);
      end
    end
  end

  // Select the head's control word
  assign control_read_data = control_data[control_select];
  assign stack_bank0 = stack_data[0];
  assign stack_bank1 = stack_data[1];

endmodule
