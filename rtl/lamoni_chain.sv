// Chain table

module lamoni_chain
  import lamoni_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         enable,
  input  logic         write,
  input  logic         lookup,
  input  logic [10:0]  address,
  input  logic [63:0]  write_data,
  output chain_entry_t entry,
  output logic [6:0]   parity_errors,
  output logic         lookup_valid,
  output logic [8:0]   template_pointer
);

  logic [CHAIN_BANKS-1:0][63:0] read_data;
  logic [CHAIN_BANKS-1:0]       bank_hit;
  logic [CHAIN_BANKS-1:0]       read_select;
  logic [CHAIN_BANKS-1:0]       lookup_select;
  logic [63:0]                  entry_bits;

  for (genvar bank = 0; bank < CHAIN_BANKS; bank++) begin : g_bank
    assign bank_hit[bank] = address[10:8] == 3'(bank);

    lamoni_sram_256x64 u_sram (
      .clk       (clk),
      .rst       (rst),
      .hold      (hold),
      .enable    (enable & bank_hit[bank]),
      .write     (write),
      .address   (address[7:0]),
      .write_data(write_data),
      .read_data (read_data[bank])
    );
  end

  // Register the bank selects of the last read, one-hot
  // The lookup select is cleared in every advancing cycle without a lookup, so that the
  // template pointer reads zero for ring commands.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
      lookup_select <= '0;
      lookup_valid <= 1'b0;
    end else if (!hold) begin
      if (enable && !write) begin
        read_select <= bank_hit;
      end
      lookup_select <= (enable & ~write & lookup) ? bank_hit : '0;
      lookup_valid <= enable & ~write & lookup;
    end
  end

  // Select the bank
  always_comb begin
    entry_bits = '0;
    template_pointer = '0;
    for (int bank = 0; bank < CHAIN_BANKS; bank++) begin
      entry_bits |= read_data[bank] & {64{read_select[bank]}};
      template_pointer |= read_data[bank][20:12] & {9{lookup_select[bank]}};
    end
  end

  assign entry = entry_bits;

  // Check the parity of each byte
  always_comb begin
    for (int byte_index = 0; byte_index < 7; byte_index++) begin
      parity_errors[byte_index] = (^entry_bits[8*byte_index +: 8]) ^ entry_bits[56 + byte_index];
    end
  end

endmodule
