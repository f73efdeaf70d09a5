// =============================================================================
// latency_probe.sv  --  deskew pops, bank writes and first beats
// =============================================================================

// Every line goes to the simulation log, led by "latency:" and the count of
// core_clk edges at which the signals were taken, so that the values are
// those of the cycle that the edge ends.
module latency_probe
  import stf_pkg::*;
(
  input logic                  clk,

  // deskew output of each partition
  input logic [3:0]            flit_valid,
  input logic [3:0][127:0]     flit_data,
  input logic [3:0][3:0]       flit_ctrl,

  // bank commits of each port
  input logic [3:0]            commit_write,
  input logic [3:0][1:0]       commit_word,
  input logic [3:0][15:0]      commit_round,
  input logic [3:0]            commit_bypass,

  // barrier
  input logic                  read_issue,
  input logic                  readout_active,
  input logic [15:0]           base,
  input logic [4:0]            gap,

  // egress
  input logic                  egress_valid,
  input logic [15:0]           egress_round,
  input logic [4:0]            egress_beat
);

  // Header bit n travels in lane n/24, above that lane's control code
  function automatic int unsigned field(input logic [127:0] flit, input int lsb, input int width);
    int unsigned value;
    value = 0;
    for (int b = 0; b < width; b++) begin
      value[b] = flit[32 * ((lsb + b) / 24) + 8 + (lsb + b) % 24];
    end
    return value;
  endfunction

  // A header carries its code on at least two lanes, as the parser decides
  function automatic bit is_header(input logic [127:0] flit, input logic [3:0] ctrl);
    int lanes;
    lanes = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (ctrl[lane] === 1'b1 && flit[32*lane +: 8] === CODE_HEADER) begin
        lanes++;
      end
    end
    return lanes >= 2;
  endfunction

  longint      cycle = 0;
  int unsigned round  [4];
  int unsigned slice  [4];
  int unsigned length [4];
  int unsigned flit   [4];

  always @(posedge clk) begin
    cycle++;

    for (int port = 0; port < 4; port++) begin

      // last flit of each slice
      if (flit_valid[port] === 1'b1) begin
        if (is_header(flit_data[port], flit_ctrl[port])) begin
          round[port]  = field(flit_data[port], H_ROUND, 16);
          slice[port]  = field(flit_data[port], H_SLICE, 3);
          length[port] = field(flit_data[port], H_LENGTH, 3);
          flit[port]   = 0;
        end else begin
          flit[port]++;
        end
        if (flit[port] == length[port]) begin
          $display("latency: pop %0d port %0d round %0d slice %0d", cycle, port, round[port], slice[port]);
        end
      end

      // Word 3 is the last write of a slice. The barrier state beside it
      // tells whether the write met a read, an older round or the window
      // after a readout.
      if (commit_write[port] === 1'b1 && commit_word[port] == 2'd3) begin
        $display("latency: write %0d port %0d round %0d read %0d older %0d window %0d staged %0d", cycle, port,
                 commit_round[port], read_issue === 1'b1,
                 readout_active === 1'b1 || base !== commit_round[port], gap !== 5'd0,
                 commit_bypass[port] !== 1'b1);
      end
    end

    // first beat of each round
    if (egress_valid === 1'b1 && egress_beat == 5'd0) begin
      $display("latency: beat %0d round %0d", cycle, egress_round);
    end
  end

endmodule

bind inversion_stf latency_probe u_latency_probe (
  .clk            (core_clk),
  .flit_valid     ({u_port3.u_deskew.flit_valid, u_port2.u_deskew.flit_valid,
                    u_port1.u_deskew.flit_valid, u_port0.u_deskew.flit_valid}),
  .flit_data      ({u_port3.u_deskew.flit_data, u_port2.u_deskew.flit_data,
                    u_port1.u_deskew.flit_data, u_port0.u_deskew.flit_data}),
  .flit_ctrl      ({u_port3.u_deskew.flit_ctrl, u_port2.u_deskew.flit_ctrl,
                    u_port1.u_deskew.flit_ctrl, u_port0.u_deskew.flit_ctrl}),
  .commit_write   ({u_bankctl3.commit_write, u_bankctl2.commit_write,
                    u_bankctl1.commit_write, u_bankctl0.commit_write}),
  .commit_word    ({u_bankctl3.commit_word, u_bankctl2.commit_word,
                    u_bankctl1.commit_word, u_bankctl0.commit_word}),
  .commit_round   ({u_bankctl3.commit_round, u_bankctl2.commit_round,
                    u_bankctl1.commit_round, u_bankctl0.commit_round}),
  .commit_bypass  ({u_bankctl3.bypass, u_bankctl2.bypass,
                    u_bankctl1.bypass, u_bankctl0.bypass}),
  .read_issue     (u_barrier.read_issue),
  .readout_active (u_barrier.active),
  .base           (u_barrier.base),
  .gap            (u_barrier.gap),
  .egress_valid   (egress_valid),
  .egress_round   (egress_round),
  .egress_beat    (egress_beat)
);
