// =============================================================================
// bank_sram.sv  --  reorder bank SRAM wrapper
// =============================================================================

module bank_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // The read data goes straight from the macro pins to the egress skid,
  // which is placed beside the banks. The egress takes it two cycles after
  // the read is issued.
  fakeram_256x128 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
