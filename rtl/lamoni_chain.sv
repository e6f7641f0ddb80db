// Chain table

module lamoni_chain
  import lamoni_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         enable,
  input  logic         write,
  input  logic [10:0]  address,
  input  logic [63:0]  write_data,
  output chain_entry_t entry,
  output logic         parity_error
);

  logic [CHAIN_BANKS-1:0][63:0] read_data;
  logic [2:0]                   read_bank;
  logic [63:0]                  entry_bits;

  for (genvar bank = 0; bank < CHAIN_BANKS; bank++) begin : g_bank
    lamoni_sram_256x64 u_sram (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (enable & (address[10:8] == 3'(bank))),
      .write     (write),
      .address   (address[7:0]),
      .write_data(write_data),
      .read_data (read_data[bank])
    );
  end

  // Remember the bank of the last read
  always_ff @(posedge clk) begin
    if (rst) begin
      read_bank <= 3'd0;
    end else if (!hold && enable && !write) begin
      read_bank <= address[10:8];
    end
  end

  // Select the bank and check parity
  assign entry_bits = read_data[read_bank];
  assign entry = entry_bits;

  always_comb begin
    parity_error = 1'b0;
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      parity_error |= (^entry_bits[8*byte_index +: 8]) ^ entry_bits[56 + byte_index];
    end
  end

endmodule
