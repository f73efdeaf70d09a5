// =============================================================================
// idle_fields_probe.sv  --  write-stream fields of each partition while idle
// =============================================================================

// The fields of a partition's write stream must be 0 in every cycle in which
// wr_valid is 0. The testbench sees only the block's ports, where the top
// drops such words, so the stream is watched here. A fall of ctrl_enable
// between two words of a slice is the case that matters, and it is counted,
// so that a run which never makes it can be told apart from a pass.
module idle_fields_probe (
  input logic              clk,
  input logic [3:0]        ctrl_enable,
  input logic [3:0]        wr_valid,
  input logic [3:0][15:0]  wr_round,
  input logic [3:0][2:0]   wr_slice,
  input logic [3:0][1:0]   wr_word,
  input logic [3:0][127:0] wr_data
);

  int         violations = 0;
  int         cut_slices = 0;
  logic [3:0] enable_before = '0;
  logic [3:0] open_slice = '0;

  always @(posedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (wr_valid[port] === 1'b1) begin
        open_slice[port] <= (wr_word[port] != 2'd3);
      end

      // enable falling with a slice begun
      if (enable_before[port] === 1'b1 && ctrl_enable[port] === 1'b0
          && (open_slice[port] || (wr_valid[port] === 1'b1 && wr_word[port] != 2'd3))) begin
        cut_slices++;
      end

      // fields while idle
      if (wr_valid[port] === 1'b0
          && (wr_round[port] !== '0 || wr_slice[port] !== '0 || wr_word[port] !== '0 || wr_data[port] !== '0)) begin
        violations++;
        if (violations <= 5) begin
          $display("idle_fields: port %0d wr_valid 0 with round %04h slice %0d word %0d at %0t",
                   port, wr_round[port], wr_slice[port], wr_word[port], $time);
        end
      end
    end
    enable_before <= ctrl_enable;
  end

  final begin
    $display("idle_fields: %0d cycles with fields while idle, %0d slices cut by ctrl_enable", violations, cut_slices);
  end

endmodule

bind inversion_stf idle_fields_probe u_idle_fields_probe (
  .clk         (core_clock),
  .ctrl_enable (ctrl_enable),
  .wr_valid    (wr_valid),
  .wr_round    (wr_round),
  .wr_slice    (wr_slice),
  .wr_word     (wr_word),
  .wr_data     (wr_data)
);
