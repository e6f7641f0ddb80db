// SRAM wrapper, 64x256

module lamoni_sram_64x256 (
  input  logic         clk,
  input  logic         rst,
  input  logic         hold,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic       last_enable;
  logic [5:0] last_address;
  logic       macro_enable;
  logic       macro_write;
  logic [5:0] macro_address;

  // Save the last read of an advancing cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      last_enable <= 1'b0;
      last_address <= '0;
    end else if (!hold) begin
      last_enable <= enable & ~write;
      last_address <= address;
    end
  end

  // Repeat the saved read during a hold, so that read_data stays valid
  assign macro_enable = hold ? last_enable : enable;
  assign macro_write = write & ~hold;
  assign macro_address = hold ? last_address : address;

  fakeram7_64x256 u_macro (
    .rd_out(read_data),
    .addr_in(macro_address),
    .we_in(macro_write),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(macro_enable)
  );

endmodule
