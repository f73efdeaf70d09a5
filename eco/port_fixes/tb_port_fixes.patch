Testbench: PORT_INIT against the next release decision and of a busy port in reinit, credits ahead of lane alignment in resets

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-25 15:41:48.777995795 +0000
+++ b/tb/README.rst	2026-12-25 15:41:48.783246162 +0000
@@ -163,16 +163,36 @@
                 lanes resume, and come back. Each lane takes a turn. Then ports 0 to 2 go down by a lane
                 reset each and are restarted at three different start rounds, and a PORT_INIT behind
                 base is rejected while they are PENDING. Port 3 follows alone. Each port must come up at
-                its own start round.
-resets          cfg_rst_n at 4 cfg cycles in cycles 0 to 3 after an AXI write's data handshake, two lane
-                resets of 8 rx cycles with re-initialization, core_rst_n at 16 core cycles in cycles 0 to 3
-                after a write, and all resets together at their minimum lengths. Each is followed by an
-                access in the first cycle after it, and the moments are drawn at random in mid-traffic.
-                Last, all resets together for 32 cycles with ``test_mode`` at 1 and ``scan_en`` at 0, so that
-                every register is clocked by ``scan_clk``, which follows ``cfg_clk``. ID, LANE_LOCK and
-                PORT_STATE are read right after it, and LANE_LOCK must be 0, because no lane can see two
-                markers within 256 ``scan_clk`` cycles. The block then leaves ``test_mode``, is reset and
-                carries two rounds.
+                its own start round. Next, the decoder holds the readout of a round b-1 until every board
+                has sent round b, so that the release of the complete round b is decided in the cycle of
+                the ``round_tick`` of b-1, and a TIMEOUT write finds the offset of a command cycle from the
+                decoder's resumption. PORT_INIT of port 2 with S = b is judged in that decision cycle, with
+                TIMEOUT at 2048, and b must wait for the board's resent slices and carry them. PORT_INIT of
+                port 3 with S = b + 2 is judged one cycle ahead of the decision of a later round b. Its
+                slices of b may stay, or b leaves by the timeout with quarter 3 missing and is counted in
+                TIMEOUT_COUNT. Last, with the timer off and the other boards silent, board 0 sends short
+                slices on a turnaround of 4 cycles, so that its partition presents a word in nearly every
+                cycle. PORT_INIT with S = base is written until its command cycle has fallen in each of the
+                four cycles that follow a credit pulse, at most 12 times. The port stays UP, and its board,
+                back on a turnaround of 20 cycles, may receive no more than 11 credits before it sends.
+                Each of these PORT_INIT writes lowers ``ctrl_enable`` between two words of a slice.
+resets          cfg_rst_n at 4 cfg cycles in cycles 0 to 3 after an AXI write's data handshake, two lane resets
+                of 8 rx cycles with re-initialization, core_rst_n at 16 core cycles in cycles 0 to 3 after a
+                write, and all resets together at their minimum lengths. Each is followed by an access in the
+                first cycle after it, and the moments are drawn at random in mid-traffic. Between the cfg
+                resets and the lane resets, port 2 is made PENDING with S = base + 1 while the decoder holds
+                the readout of base, and lane 3 of the port is reset for 8 rx cycles, so that base reaches S
+                long before the lane locks again. TIMEOUT is 2048 until round S has left. Then all resets
+                together for 32 cycles with ``test_mode`` at 1 and ``scan_en`` at 0, so that every register is
+                clocked by ``scan_clk``, which follows ``cfg_clk``. ID, LANE_LOCK and PORT_STATE are read right
+                after it, and LANE_LOCK must be 0, because no lane can see two markers within 256 ``scan_clk``
+                cycles. The block then leaves ``test_mode``, is reset and carries two rounds. Last, all resets
+                together at their minimum lengths, and PORT_INIT with S = 0 for every port right after them,
+                while every lane searches for markers. In this case and the one of port 2, PORT_STATE is read
+                until each port shows aligned. A credit pulse ahead of a read that shows its port unaligned
+                fails, because the link drops every slice before alignment without an event, and the first
+                credit must come within 200 cycles of the read that shows the port aligned. Two rounds must
+                then pass.
 registers       Reset value of every register and of unused addresses, with LANE_LOCK and PORT_STATE at 0
                 before any lane can have seen two markers, read-only and read-write access,
                 byte strobes, both write channel orders, back-to-back writes, a read beside a write, write
@@ -395,28 +415,30 @@
                                           first cycle, before a credit can be granted, so the values kept while
                                           the port is not UP reach no output.
 inversion_stf 15, lane 4 scan clock       ``scan_clk`` stuck at 1 at the lane 0 clock mux of port 1. Killed by
-                                          ``resets``. The run ends with all resets together while ``test_mode``
-                                          is 1, which puts every clock root on ``scan_clk``. The mutant leaves
-                                          lane 4 without a clock, so the reset never reaches its lock, and
-                                          LANE_LOCK reads 0x0010 right after the reset, where every lane must be
-                                          unlocked.
+                                          ``resets``. Near its end the run resets all domains together while
+                                          ``test_mode`` is 1, which puts every clock root on ``scan_clk``. The
+                                          mutant leaves lane 4 without a clock, so the reset never reaches its
+                                          lock, and LANE_LOCK reads 0x0010 right after the reset, where every
+                                          lane must be unlocked.
 ========================================= ======================================================================
 
 
 Not covered
 ===========
 
-The bench does not check the scan ports, ``test_mode`` or the shift mode, a stopped ``rx_clk``, and the
-format events, which reach no register apart from DISCARD_COUNT. Framing events are checked through the
-port state, the ``port_down`` bit and ``irq``. A header lost directly after a malformed header, which is
-dropped with that slice without an event, is never sent. Empty lane cycles appear only as
-the single cycles of the ppm runs and as the lost words of the overflow trials of ``reinit``. Buffer overflow
+The bench does not check the scan ports, ``test_mode`` or the shift mode, a stopped ``rx_clk``, and the format
+events, which reach no register apart from DISCARD_COUNT. The partition ports cannot be seen from the block's
+ports, so the rule that ``wr_round``, ``wr_slice``, ``wr_word`` and ``wr_data`` are 0 while ``wr_valid`` is 0
+is not checked by the bench but by ``make check-idle-fields``, with a probe bound into the design. Framing events are
+checked through the port state, the ``port_down`` bit and ``irq``. A header lost directly after a malformed
+header, which is dropped with that slice without an event, is never sent. Empty lane cycles appear only as the
+single cycles of the ppm runs and as the lost words of the overflow trials of ``reinit``. Buffer overflow
 appears only in those trials, which check that each lane's overflow takes the port down, but not the fill at
-which a buffer overflows. The saturation of the slot counter
-is reached but not seen at the pins, because the ingress counter limits the credits long before. Credit pulses
-are checked against bounds and at quiet points, not cycle by cycle. The stall timer is checked for release and
-for its enable and TIMEOUT write, not for its exact count.
-
-Two cases narrow these gaps. ``test_mode`` is set only for the last reset of ``resets``, with ``scan_en`` at 0,
-which checks that the reset reaches every lane under ``scan_clk``. ``registers`` holds 60 words in a lane
-buffer, which must not overflow, but the fill at which a buffer does overflow is not checked.
\ No newline at end of file
+which a buffer overflows. The saturation of the slot counter is reached but not seen at the pins, because the
+ingress counter limits the credits long before. Credit pulses are checked against bounds and at quiet points,
+not cycle by cycle. The stall timer is checked for release and for its enable and TIMEOUT write, not for its
+exact count.
+
+Two cases narrow these gaps. ``test_mode`` is set only for the reset under ``scan_clk`` in ``resets``, with
+``scan_en`` at 0, which checks that the reset reaches every lane under ``scan_clk``. ``registers`` holds 60
+words in a lane buffer, which must not overflow, but the fill at which a buffer does overflow is not checked.
\ No newline at end of file
diff -ruN a/tb/stf_tb.sv b/tb/stf_tb.sv
--- a/tb/stf_tb.sv	2026-12-25 15:41:48.778468550 +0000
+++ b/tb/stf_tb.sv	2026-12-25 15:41:48.783523772 +0000
@@ -351,6 +351,7 @@
   int          round_ends;
   longint      tick_cycle;
   longint      credit_cycle[4];
+  longint      first_credit[4];      // first pulse since the run last cleared it, -1 none
 
   initial begin
     checking = 1'b0;
@@ -364,6 +365,8 @@
     latency_rounds = 0;
     measure_latency = 1'b0;
     counting = 1'b0;
+    for (int p = 0; p < 4; p++)
+      first_credit[p] = -1;
   end
 
   always @(posedge core_clk) begin
@@ -471,6 +474,8 @@
     for (int p = 0; p < 4; p++) begin
       if (credit_return[p] === 1'b1) begin
         credit_cycle[p] = cycle;
+        if (first_credit[p] < 0)
+          first_credit[p] = cycle;
         if (model.state[p] == PORT_IDLE || model.state[p] == PORT_PENDING)
           fail($sformatf("credit to port %0d while %s", p, model.state[p].name()));
         model.credit_given(p);
@@ -1805,8 +1810,10 @@
         overflow_lane(0, lane);
     pending_starts();
     wait_released(model.rounds_released + 8, 8000);
+    init_before_release();
     wait_feed_released(8000);
     settle_and_check();
+    busy_port_init();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -1937,6 +1944,7 @@
       $display("cfg reset %0d cycles after a write at %0.1f ns", offset, $realtime);
       cfg_reset_in_write(offset);
     end
+    credits_before_relock(2, 3);
 
     // Port first, then lane, in statements of their own: simulators differ
     // in the order in which they evaluate a call's arguments
@@ -1963,6 +1971,7 @@
     wait_feed_released(8000);
     settle_and_check();
     scan_clock_reset();
+    credits_at_power_up();
   endtask
 
   // With test_mode at 1 and scan_en at 0 every register takes its functional
@@ -2791,6 +2800,416 @@
       feeding[p] = (p != RACE_PORT);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // PORT_INIT ahead of a release decision, run reinit
+  // ---------------------------------------------------------------------------
+
+  localparam int HELD_PORT     = 2;
+  localparam int AHEAD_PORT    = 3;
+  localparam int LONG_TIMEOUT  = 2048;       // rounds wait for a returning port
+
+  // The board stops at its next slice boundary and drops its credits, and
+  // what it has sent may or may not arrive. Pulses still due from the old
+  // session are let pass, so that none falls after the model's PORT_INIT.
+  task automatic quiet_board(int port);
+    feeding[port] = 1'b0;
+    model.drop_request[port] = 1'b1;
+    for (int i = 0; i < 400 && model.drop_request[port]; i++)
+      @(posedge core_clk);
+    if (model.drop_request[port])
+      fail($sformatf("board %0d did not drop its credits", port));
+    model.port_flushed(port);
+    model.drop_plan(port);
+    for (int i = 0; i < 600 && cycle - credit_cycle[port] < 48; i++)
+      @(posedge core_clk);
+    if (cycle - credit_cycle[port] < 48)
+      fail($sformatf("credits to port %0d went on after its board stopped", port));
+  endtask
+
+  // board restarted at its start round, rounds planned up to the feeder's
+  task automatic resume_board(int port, int start);
+    model.drop_request[port] = 1'b1;
+    for (int i = 0; i < 400 && model.drop_request[port]; i++)
+      @(posedge core_clk);
+    for (int r = start; ((feed_round - r) & 'hFFFF) != 0 && ((feed_round - r) & 'hFFFF) < 32768; r++)
+      plan_rounds(port, r & 'hFFFF, 1, 1);
+    feeding[port] = 1'b1;
+  endtask
+
+  function automatic bit round_sent(int round);
+    int index;
+    for (int p = 0; p < 4; p++)
+      for (int s = 0; s < 8; s++) begin
+        index = stf_ref_model::key(round, p, s);
+        if (!model.expect_map.exists(index) || !model.expect_map[index].sent)
+          return 1'b0;
+      end
+    return 1'b1;
+  endfunction
+
+  // The decoder holds the readout of round b-1 until every board has sent
+  // round b, so that b is complete when the readout ends and its release is
+  // decided in the cycle of the round_tick of b-1. A write is placed `lead`
+  // cycles after the decoder resumes, as in init_race_trial. With a port it
+  // is PORT_INIT with S = b + ahead after the board has stopped, and without
+  // one (port -1) a TIMEOUT write that only measures. The command cycle is
+  // returned as its offset from that round_tick.
+  task automatic decision_trial(int lead, int port, int ahead, output int offset, output int round);
+    int          start;
+    longint      sync_cycle;
+    longint      resume_at;
+    longint      write_at;
+    longint      last_tick;
+    longint      command;
+
+    for (int i = 0; i < 3000; i++) begin
+      @(negedge core_clk);
+      if (egress_valid === 1'b1 && int'(egress_round) == model.base && egress_beat == 5'd4)
+        break;
+    end
+    if (!(egress_valid === 1'b1 && int'(egress_round) == model.base))
+      fail("no readout to hold ahead of the release decision");
+    hold_ready_low = 1'b1;
+    round = (model.base + 1) & 'hFFFF;
+    start = (round + ahead) & 'hFFFF;
+    for (int i = 0; i < 2000 && !round_sent(round); i++)
+      @(posedge core_clk);
+    if (!round_sent(round))
+      fail($sformatf("round %04h not sent by every board during the held readout", round));
+    if (port >= 0)
+      quiet_board(port);
+    core_cycles(100);
+
+    @(negedge cfg_clk);
+    sync_cycle = cycle;
+    resume_at = sync_cycle + 4 + ((lead % 2 != 0) ? 1 : 0);
+    write_at = resume_at + longint'(lead);
+    last_tick = tick_cycle;
+    fork
+      begin
+        while (cycle < resume_at)
+          @(posedge core_clk);
+        hold_ready_low = 1'b0;
+      end
+      begin
+        while (cycle < write_at - 2)
+          @(negedge cfg_clk);
+        if (port < 0)
+          axi_write(REG_TIMEOUT, LONG_TIMEOUT);
+        else begin
+          void'(model.port_init(port, start));
+          axi_write(REG_PORT_INIT, {14'h0, port[1:0], start[15:0]});
+        end
+      end
+    join
+    command = response_cycle + longint'(COMMAND_DELAY);
+    for (int i = 0; i < 400 && tick_cycle == last_tick; i++)
+      @(posedge core_clk);
+    if (tick_cycle == last_tick)
+      fail($sformatf("readout of round %04h did not end", (round - 1) & 'hFFFF));
+    offset = int'(command - tick_cycle);
+  endtask
+
+  // beat 0 of a round, seen half a cycle ahead of the egress monitor
+  task automatic wait_beat_zero(int round, int limit_cycles, output logic [3:0] missing);
+    for (int i = 0; i < limit_cycles; i++) begin
+      @(negedge core_clk);
+      if (egress_valid === 1'b1 && int'(egress_round) == round && egress_beat == 5'd0) begin
+        missing = egress_error;
+        return;
+      end
+    end
+    fail($sformatf("round %04h did not reach the egress", round));
+  endtask
+
+  // A PORT_INIT judged one cycle ahead of the release decision of a complete
+  // round b, or in that cycle, clears the port's slices of b. The round must
+  // not leave as a completion without them. With S = b (the decision cycle)
+  // the board resends b, which the round must carry. With S = b + 2 (the
+  // cycle ahead) b leaves by the stall timeout with the port's quarter
+  // missing, and TIMEOUT_COUNT counts it, unless the release was decided
+  // before the PORT_INIT acted and the slices stayed.
+  task automatic init_before_release();
+    int          calibration;
+    int          offset;
+    int          round;
+    logic [3:0]  missing;
+
+    decision_trial(0, -1, 0, calibration, round);
+    $display("calibration: write judged %0d cycles from the round_tick ahead of round %04h", calibration, round);
+
+    // S = b, judged in the decision cycle, where the release waits one cycle
+    decision_trial(-calibration, HELD_PORT, 0, offset, round);
+    if (offset != 0)
+      fail($sformatf("PORT_INIT of port %0d judged %0d cycles from the release decision of round %04h, expected 0",
+                     HELD_PORT, offset, round));
+    resume_board(HELD_PORT, round);
+    wait_beat_zero(round, 3000, missing);
+    if (missing[HELD_PORT])
+      fail($sformatf("round %04h left without the slices of port %0d: PORT_INIT with S = %04h in the cycle of its release decision cleared them, and the release went ahead on the old presence bits",
+                     round, HELD_PORT, round));
+    wait_released(model.rounds_released + 1, 400);
+    expect_register(REG_TIMEOUTS, model.rounds_timed_out);
+    $display("PORT_INIT of port %0d with S = %04h in the cycle of its release decision: round resent and complete",
+             HELD_PORT, round);
+    axi_write(REG_TIMEOUT, 300);
+
+    // S = b + 2, judged one cycle ahead of the decision
+    decision_trial(-1 - calibration, AHEAD_PORT, 2, offset, round);
+    if (offset != -1)
+      fail($sformatf("PORT_INIT of port %0d judged %0d cycles from the release decision of round %04h, expected -1",
+                     AHEAD_PORT, offset, round));
+    resume_board(AHEAD_PORT, (round + 2) & 'hFFFF);
+    wait_beat_zero(round, 3000, missing);
+    wait_released(model.rounds_released + 1, 400);
+    if (missing[AHEAD_PORT])
+      expect_timeout_count($sformatf("round %04h left with the quarter of port %0d missing after PORT_INIT with S = %04h one cycle ahead of its release decision",
+                                     round, AHEAD_PORT, (round + 2) & 'hFFFF));
+    $display("PORT_INIT of port %0d with S = %04h one cycle ahead of the release decision of round %04h: quarter %0s",
+             AHEAD_PORT, (round + 2) & 'hFFFF, round, missing[AHEAD_PORT] ? "missing, counted as a timeout" : "kept");
+  endtask
+
+  // a round with a missing quarter counts in TIMEOUT_COUNT
+  task automatic expect_timeout_count(string context_text);
+    logic [31:0] value;
+    axi_read(REG_TIMEOUTS, value);
+    if (int'(value) != model.rounds_timed_out)
+      fail($sformatf("%s: TIMEOUT_COUNT reads %0d, expected %0d, so the round was released as a completion",
+                     context_text, value, model.rounds_timed_out));
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // PORT_INIT of a busy port, run reinit
+  // ---------------------------------------------------------------------------
+
+  localparam int BUSY_PORT       = 0;
+  localparam int BUSY_TRIALS     = 12;
+  localparam int BUSY_TURNAROUND = 4;
+
+  function automatic void plan_short_rounds(int port, int first, int count);
+    slice_item item;
+    for (int r = first; r < first + count; r++)
+      for (int s = 0; s < 8; s++) begin
+        item = new(port, r, s);
+        item.make_sparse(rnd(15));
+        model.plan_slice(item, FATE_WRITE);
+      end
+  endfunction
+
+  // Board 0 alone sends short slices on a turnaround of 4 cycles, so that
+  // its partition presents a word in nearly every cycle and a slice leaves
+  // every four, each followed by a credit pulse. With the timer off and the
+  // other boards silent no round is released, and the bank takes every word
+  // at once. PORT_INIT with S = base is written until its command cycle has
+  // fallen at each of the four positions that follow a pulse, and the port
+  // stays UP. The command cycle keeps the phase of cfg_clk, so a trial
+  // reaches only two of the positions, and the phase of the pulses moves
+  // from one session to the next. The new session's ingress counter must start at 11, so
+  // the board, on a turnaround of 20 cycles again, may see no more than 11
+  // pulses before it sends. Each PORT_INIT also lowers ctrl_enable between
+  // two words of a slice.
+  task automatic busy_port_init();
+    int         first;
+    int         delay;
+    int         position;
+    int         target;
+    logic [3:0] reached;
+    longint     pulse;
+    longint     write_at;
+    longint     command;
+
+    first = model.base;
+    axi_write(REG_CONTROL, 0);
+    model.turnaround = BUSY_TURNAROUND;
+    plan_short_rounds(BUSY_PORT, first, 8);
+    reached = '0;
+    delay = -1;
+
+    for (int trial = 0; trial < BUSY_TRIALS && reached != 4'hF; trial++) begin
+      for (int i = 0; i < 600 && cycle - credit_cycle[BUSY_PORT] > 8; i++)
+        @(posedge core_clk);
+      core_cycles(80);
+
+      // the board stops, and the slices that it has sent keep the stream busy
+      model.drop_request[BUSY_PORT] = 1'b1;
+      for (int i = 0; i < 100 && model.drop_request[BUSY_PORT]; i++)
+        @(posedge core_clk);
+      model.port_flushed(BUSY_PORT);
+      model.drop_plan(BUSY_PORT);
+
+      // a position not yet reached, if this cfg_clk phase reaches one
+      @(negedge cfg_clk);
+      pulse = credit_cycle[BUSY_PORT];
+      target = -1;
+      for (int k = 0; k < 4; k++)
+        if ((delay < 0 || (cycle + 2 + delay - pulse) % 2 == k % 2) && (target < 0 || !reached[k]))
+          target = k;
+      while (delay >= 0 && (cycle + 2 + delay - pulse) % 4 != target)
+        @(negedge cfg_clk);
+      write_at = cycle + 2;
+      axi_write(REG_PORT_INIT, {14'h0, 2'(BUSY_PORT), first[15:0]});
+      command = response_cycle + longint'(COMMAND_DELAY);
+      if (delay < 0)
+        delay = int'(command - write_at);
+      position = int'((command - pulse) % 4);
+      reached[position] = 1'b1;
+
+      // the new session, after the last pulse that the old one may give
+      while (cycle < command + 2)
+        @(posedge core_clk);
+      first_credit[BUSY_PORT] = -1;
+      void'(model.port_init(BUSY_PORT, first));
+      model.turnaround = TURNAROUND;
+      model.drop_request[BUSY_PORT] = 1'b1;
+      plan_short_rounds(BUSY_PORT, first, 8);
+      for (int i = 0; i < 400 && first_credit[BUSY_PORT] < 0; i++)
+        @(posedge core_clk);
+      if (first_credit[BUSY_PORT] < 0)
+        fail($sformatf("no credit to port %0d after PORT_INIT with S = base while it was busy", BUSY_PORT));
+      $display("PORT_INIT of busy port %0d judged %0d cycles after a credit pulse, first credit %0d cycles later",
+               BUSY_PORT, command - pulse, first_credit[BUSY_PORT] - command);
+      core_cycles(16);
+      model.turnaround = BUSY_TURNAROUND;
+    end
+    if (reached != 4'hF)
+      fail($sformatf("PORT_INIT of busy port %0d reached only positions %b after a pulse in %0d trials", BUSY_PORT,
+                     reached, BUSY_TRIALS));
+    model.turnaround = TURNAROUND;
+
+    // the other ports complete the rounds
+    wait_plans_sent(2000);
+    for (int p = 1; p < 4; p++)
+      plan_rounds(p, first, 8, 1);
+    axi_write(REG_CONTROL, 1);
+    wait_released(model.rounds_released + 8, 4000);
+    settle_and_check(200);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Credits ahead of alignment, run resets
+  // ---------------------------------------------------------------------------
+
+  localparam int ALIGN_LIMIT  = 1500;
+  localparam int CREDIT_LIMIT = 200;
+
+  // A link drops every slice before its lanes are aligned, without an
+  // event, so a port gets no credit until then. PORT_STATE is read until
+  // each port shows aligned, and a credit pulse ahead of a read that shows
+  // the port unaligned fails. The first credit must follow alignment.
+  task automatic credits_after_alignment(logic [3:0] ports);
+    logic [31:0] state;
+    logic [3:0]  unaligned;
+    longint      aligned_at [4];
+    longint      start;
+
+    start = cycle;
+    unaligned = ports;
+    while (unaligned != 0 && cycle - start < ALIGN_LIMIT) begin
+      axi_read(REG_PORT_STATE, state);
+      for (int p = 0; p < 4; p++) begin
+        if (!unaligned[p])
+          continue;
+        if (state[12 + p] === 1'b1) begin
+          unaligned[p] = 1'b0;
+          aligned_at[p] = read_done_cycle;
+        end else if (first_credit[p] >= 0 && first_credit[p] < read_done_cycle)
+          fail($sformatf("credit to port %0d in cycle %0d, ahead of a PORT_STATE read in cycle %0d that shows it unaligned (%04h): a slice sent on it is lost without an event",
+                         p, first_credit[p], read_done_cycle, state[15:0]));
+      end
+    end
+    if (unaligned != 0)
+      fail($sformatf("ports %b not aligned %0d cycles after their PORT_INIT", unaligned, ALIGN_LIMIT));
+
+    for (int p = 0; p < 4; p++)
+      if (ports[p]) begin
+        while (first_credit[p] < 0 && cycle - aligned_at[p] < CREDIT_LIMIT)
+          @(posedge core_clk);
+        if (first_credit[p] < 0)
+          fail($sformatf("no credit to port %0d %0d cycles after PORT_STATE showed it aligned", p, CREDIT_LIMIT));
+        $display("port %0d aligned in the PORT_STATE read of cycle %0d, first credit in cycle %0d", p, aligned_at[p],
+                 first_credit[p]);
+      end
+  endtask
+
+  // Every reset at its minimum length, then PORT_INIT with S = 0 for every
+  // port at once, while the lanes still search for markers.
+  task automatic credits_at_power_up();
+    for (int p = 0; p < 4; p++) begin
+      model.drop_request[p] = 1'b1;
+      model.drop_plan(p);
+    end
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    for (int n = 0; n < 16; n++)
+      lane_reset_cycles[n] = 8;
+    rx_rst_n = '0;
+    fork
+      begin
+        repeat (4) @(negedge cfg_clk);
+        cfg_rst_n = 1'b1;
+      end
+    join_none
+    repeat (16) @(posedge core_clk);
+    @(negedge core_clk);
+    model.core_reset();
+    expect_beat = 0;
+    round_error = 1'b0;
+    ticks = 0;
+    rounds_out = 0;
+    core_rst_n = 1'b1;
+    wait (rx_rst_n === 16'hFFFF && cfg_rst_n === 1'b1);
+
+    for (int p = 0; p < 4; p++)
+      first_credit[p] = -1;
+    for (int p = 0; p < 4; p++)
+      init_port(p, 0);
+    for (int p = 0; p < 4; p++)
+      plan_rounds(p, 0, 2, 1);
+    credits_after_alignment(4'hF);
+    wait_released(2, 3000);
+    settle_and_check(200);
+  endtask
+
+  // A port is made PENDING with S = base + 1 while the decoder holds the
+  // readout of base, and one of its lanes is reset for 8 rx_clk cycles. Base
+  // reaches S when the readout ends, long before the lane can lock again.
+  // TIMEOUT is raised until round S has left, so that the round waits for
+  // the port.
+  task automatic credits_before_relock(int port, int lane);
+    int start;
+    int n;
+
+    n = 4 * port + lane;
+    for (int i = 0; i < 6000 && !ports_up(4'hF); i++)
+      @(posedge core_clk);
+    if (!ports_up(4'hF))
+      fail($sformatf("ports not UP before the lane reset of port %0d", port));
+    for (int i = 0; i < 3000; i++) begin
+      @(negedge core_clk);
+      if (egress_valid === 1'b1 && int'(egress_round) == model.base && egress_beat == 5'd4)
+        break;
+    end
+    if (!(egress_valid === 1'b1 && int'(egress_round) == model.base))
+      fail("no readout to hold ahead of the lane reset");
+    hold_ready_low = 1'b1;
+    axi_write(REG_TIMEOUT, LONG_TIMEOUT);
+    quiet_board(port);
+    start = (model.base + 1) & 'hFFFF;
+    init_port(port, start);
+    lane_reset_cycles[n] = 8;
+    rx_rst_n[n] = 1'b0;
+    wait (rx_rst_n[n] === 1'b1);
+    first_credit[port] = -1;
+    hold_ready_low = 1'b0;
+    resume_board(port, start);
+    credits_after_alignment(4'b0001 << port);
+    for (int i = 0; i < 2000 && ((model.egress_round - start - 1) & 'hFFFF) >= 32768; i++)
+      @(posedge core_clk);
+    if (((model.egress_round - start - 1) & 'hFFFF) >= 32768)
+      fail($sformatf("round %04h did not leave after port %0d had its credits", start, port));
+    axi_write(REG_TIMEOUT, 300);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":                 run_workload();
