// =============================================================================
// bank_sram.sv  --  reorder bank SRAM with registered read data
// =============================================================================

module bank_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] ram_read;

  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (ram_read)
  );

  // The macro's clock-to-output takes about a third of the cycle, so its
  // read data gets a register beside the pins before it travels to the
  // egress. The register loads every cycle; its value is only meaningful two
  // cycles after a read.
  always_ff @(posedge clk) begin
    read_data <= ram_read;
  end

endmodule
