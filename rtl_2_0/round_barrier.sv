// =============================================================================
// round_barrier.sv  --  round slots, release and readout sequencer
// =============================================================================

module round_barrier
  import stf_pkg::*;
(
  input  logic             clk,
  input  logic             reset_n,

  // controls
  input  logic             timeout_enable,
  input  logic [15:0]      timeout_cycles,
  input  logic             base_load,
  input  logic [15:0]      base_load_round,
  input  logic [3:0]       port_clear,
  input  logic             release_hold,

  // presence sets, registered in the bank controllers in the cycle after
  // their SRAM inputs took word 3
  input  logic [3:0]       presence_set,
  input  logic [3:0][2:0]  presence_slot,
  input  logic [3:0][2:0]  presence_slice,
  output logic [3:0][63:0] port_presence,

  // window state
  output logic [15:0]      base,
  output logic [15:0]      base_plus_one,
  output logic [12:0]      base_block_next,
  output logic             base_closed,
  output logic             base_advance,
  output logic [7:0]       slot_epoch,
  output logic [7:0]       slot_closed,

  // readout
  input  logic             read_allow,
  output logic             read_issue,
  output logic [15:0]      read_round,
  output logic [2:0]       read_slot,
  output logic [4:0]       read_beat,
  output logic [3:0]       read_missing,

  // events
  output logic             readout_done,
  output logic             round_tick,
  output logic             round_released,
  output logic             timeout_release
);

  localparam logic [4:0] LAST_BEAT = 5'(BEATS_PER_ROUND - 1);
  // The read is decided one cycle ahead of read_issue, so the gap is counted
  // to the decision and ends one cycle before the write window closes
  localparam logic [4:0] GAP_START = 5'(WRITE_WINDOW - 2);

  // ===========================================================================
  // Release decision
  // ===========================================================================

  logic [ROUND_SLOTS-1:0][31:0] presence;
  logic [15:0]      timer;
  logic             timer_reached;
  logic             active;
  logic             complete;
  logic             any_present;
  logic             expired;
  logic             release_now;
  logic             clear_pending;

  logic [7:0]  base_slot;
  logic [31:0] base_presence;
  logic [31:0] base_incoming;

  // A set that arrives in this cycle is already committed to the bank, so
  // it counts toward completion here. The write reaches the macro two edges
  // before the first read.
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int slice = 0; slice < 8; slice++) begin
        base_incoming[8*port + slice] = presence_set[port]
                                        && (presence_slot[port] == base[2:0])
                                        && (int'(presence_slice[port]) == slice);
      end
    end
  end

  // One cycle: the AND of the base slot's 32 bits and the registered timer
  // compare. The base slot's bits are kept in a register of their own.
  // While a PORT_INIT's clear is applied, base_presence still holds the bits
  // that it removes, so the round is not taken as complete in that cycle. A
  // timed-out round may leave then, and reads the cleared bits.
  assign clear_pending = |port_clear;
  assign complete      = &(base_presence | base_incoming) && !clear_pending;
  assign any_present   = |presence;
  assign expired       = timeout_enable && any_present && timer_reached;
  assign release_now   = !active && !base_load && !release_hold && (complete || expired);

  // ---------------------------------------------------------------------------
  // Stall timer
  // ---------------------------------------------------------------------------

  // The timer clears in the cycle after a release, when the readout is
  // active and the timer is not looked at. Completion needs no term here,
  // because a complete base round is released at once while no readout is
  // active. Both keep the release decision off the timer flops.
  always_ff @(posedge clk) begin
    if (!reset_n || base_load || round_released) begin
      timer <= '0;
    end else if (timeout_enable && !active && any_present && (timer != 16'hFFFF)) begin
      timer <= timer + 16'd1;
    end
  end

  // The compare is registered to keep it off the release decision, so a
  // round expires one cycle after the count reaches TIMEOUT. It clears with
  // the timer, so that a cleared count never releases on an old compare.
  always_ff @(posedge clk) begin
    if (!reset_n || base_load || round_released) begin
      timer_reached <= 1'b0;
    end else begin
      timer_reached <= (timer >= timeout_cycles);
    end
  end

  // ===========================================================================
  // Readout sequencer
  // ===========================================================================

  logic [4:0]  beat;
  logic [4:0]  gap;
  logic [4:0]  scheduled;
  logic [15:0] release_round;
  logic [2:0]  release_slot;
  logic        reading;
  logic        overridden;
  logic        gap_done;
  logic        schedule;
  logic        last_read;

  // read_issue is a flop, because it fans out to the four bank controllers
  // along the whole bank column. The read is decided one cycle before it.
  assign gap_done     = (gap == 5'd0);
  assign schedule     = (release_now || reading) && gap_done && read_allow;
  assign last_read    = read_issue && (beat == LAST_BEAT);
  assign base_advance = last_read && !overridden;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issue <= 1'b0;
      reading    <= 1'b0;
      scheduled  <= '0;
    end else begin
      read_issue <= schedule;
      if (release_now) begin
        reading   <= 1'b1;
        scheduled <= 5'(schedule);
      end else if (schedule) begin
        scheduled <= scheduled + 5'd1;
        if (scheduled == LAST_BEAT) begin
          reading <= 1'b0;
        end
      end
    end
  end

  // A BASE write during a readout leaves that readout to finish with every
  // quarter marked missing. Its end then moves neither base nor credits.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active     <= 1'b0;
      beat       <= '0;
      overridden <= 1'b0;
    end else if (release_now) begin
      active     <= 1'b1;
      beat       <= '0;
      overridden <= 1'b0;
    end else begin
      if (read_issue) begin
        beat <= beat + 5'd1;
      end
      if (last_read) begin
        active <= 1'b0;
      end
      if (base_load && active) begin
        overridden <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      release_round <= base;
      release_slot  <= base[2:0];
    end
  end

  // Write window between readouts
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gap <= '0;
    end else if (last_read) begin
      gap <= GAP_START;
    end else if (!gap_done) begin
      gap <= gap - 5'd1;
    end
  end

  assign read_round = release_round;
  assign read_slot  = release_slot;
  assign read_beat  = beat;

  // A word 3 committed in the release cycle of a timed-out round sets its
  // bit one cycle into the readout, so the arriving set is included
  always_comb begin
    for (int port = 0; port < 4; port++) begin
      read_missing[port] = overridden
                           || !(presence[release_slot][8*port + int'(beat[4:2])]
                                || (presence_set[port]
                                    && (presence_slot[port] == release_slot)
                                    && (presence_slice[port] == beat[4:2])));
    end
  end

  // ===========================================================================
  // Base and slot state
  // ===========================================================================

  // The written value wins over a readout completion in the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      base            <= '0;
      base_plus_one   <= 16'd1;
      base_block_next <= 13'd1;
      base_slot       <= 8'd1;
    end else if (base_load) begin
      base            <= base_load_round;
      base_plus_one   <= base_load_round + 16'd1;
      base_block_next <= base_load_round[15:3] + 13'd1;
      base_slot       <= 8'(1) << base_load_round[2:0];
    end else if (base_advance) begin
      base            <= base_plus_one;
      base_plus_one   <= base_plus_one + 16'd1;
      base_slot       <= {base_slot[6:0], base_slot[7]};
      if (base[2:0] == 3'd7) begin
        base_block_next <= base_block_next + 13'd1;
      end
    end
  end

  // The base slot is closed from the cycle after the release decision
  always_ff @(posedge clk) begin
    if (!reset_n || base_load) begin
      slot_closed <= '0;
    end else if (release_now) begin
      slot_closed <= base_slot;
    end else if (last_read) begin
      slot_closed <= '0;
    end
  end

  assign base_closed = |slot_closed;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_epoch <= '0;
    end else if (base_advance) begin
      slot_epoch[release_slot] <= !slot_epoch[release_slot];
    end
  end

  // ---------------------------------------------------------------------------
  // Presence bits
  // ---------------------------------------------------------------------------
  // Bit 8p+s of slot i is slice s of port p. A port re-initialization clears
  // the port's bits except in the slot under readout, and a clear wins over a
  // set in the same cycle.

  logic [ROUND_SLOTS-1:0][31:0] presence_next;
  logic [7:0]                   base_slot_next;

  always_comb begin
    presence_next = presence;
    for (int slot = 0; slot < ROUND_SLOTS; slot++) begin
      for (int port = 0; port < 4; port++) begin
        for (int slice = 0; slice < 8; slice++) begin
          if (base_advance && (int'(release_slot) == slot)) begin
            presence_next[slot][8*port + slice] = 1'b0;
          end else if (port_clear[port] && !slot_closed[slot]) begin
            presence_next[slot][8*port + slice] = 1'b0;
          end else if (presence_set[port] && (int'(presence_slot[port]) == slot) && (int'(presence_slice[port]) == slice)) begin
            presence_next[slot][8*port + slice] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || base_load) begin
      presence <= '0;
    end else begin
      presence <= presence_next;
    end
  end

  // Presence of the base slot, one register beside the slots, so that the
  // release decision needs no slot select
  assign base_slot_next = base_advance ? {base_slot[6:0], base_slot[7]} : base_slot;

  always_ff @(posedge clk) begin
    if (!reset_n || base_load) begin
      base_presence <= '0;
    end else begin
      base_presence <= '0;
      for (int slot = 0; slot < ROUND_SLOTS; slot++) begin
        if (base_slot_next[slot]) begin
          base_presence <= presence_next[slot];
        end
      end
    end
  end

  always_comb begin
    for (int port = 0; port < 4; port++) begin
      for (int slot = 0; slot < ROUND_SLOTS; slot++) begin
        port_presence[port][8*slot +: 8] = presence[slot][8*port +: 8];
      end
    end
  end

  // ===========================================================================
  // Events
  // ===========================================================================

  // A timed-out round is counted two cycles into its readout, when every
  // presence set that the readout can show is in the presence bits. A round
  // whose missing slices all land by then counts as complete.
  logic [1:0] expired_release;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      readout_done    <= 1'b0;
      round_tick      <= 1'b0;
      round_released  <= 1'b0;
      expired_release <= '0;
      timeout_release <= 1'b0;
    end else begin
      readout_done    <= base_advance;
      round_tick      <= last_read;
      round_released  <= release_now;
      expired_release <= {expired_release[0], release_now && !complete};
      timeout_release <= expired_release[1] && !(&base_presence);
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  logic [31:0] slot_presence_of_base;

  always_comb begin
    slot_presence_of_base = '0;
    for (int slot = 0; slot < ROUND_SLOTS; slot++) begin
      slot_presence_of_base = slot_presence_of_base | (presence[slot] & {32{base_slot[slot]}});
    end
  end

  // Checks begin at the first reset, so that no power-up state is judged
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && reset_n) begin
      a_single_readout: assert (!(release_now && active))
        else $error("release while a readout is active");
      a_read_in_readout: assert (!read_issue || active)
        else $error("read outside a readout");
      a_base_presence: assert (base_presence == slot_presence_of_base)
        else $error("base slot presence register differs from its slot");
    end
  end

  logic released_last;

  always_ff @(posedge clk) begin
    released_last <= release_now;
  end

  for (genvar port = 0; port < 4; port++) begin : g_check
    always_ff @(posedge clk) begin
      if (checks_armed && reset_n) begin
        a_set_open_slot: assert (!(presence_set[port] && slot_closed[presence_slot[port]] && !released_last))
          else $error("presence set for a closed round");
        a_set_once: assert (!(presence_set[port] && presence[presence_slot[port]][8*port + int'(presence_slice[port])]))
          else $error("presence set twice for one slice");
      end
    end
  end

endmodule
