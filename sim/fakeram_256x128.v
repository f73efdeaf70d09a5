// =============================================================================
// fakeram_256x128.v  --  simulation model of the 256x128 bank SRAM
// =============================================================================

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  integer word;

  // Read port
  // Read data is unknown after a write or an idle cycle, so that no logic
  // comes to rely on it.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 128'bx;
    end
  end

  // Write port
  // An unknown enable or address may have written any word, so the whole
  // array turns unknown. Only a four-state simulator takes that branch.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && we_in !== 1'b0) begin
      if ($isunknown({ce_in, we_in, addr_in})) begin
        for (word = 0; word < 256; word = word + 1) begin
          mem[word] <= 128'bx;
        end
      end else begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
