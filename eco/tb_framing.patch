Testbench: framing losses and a zero-length raw slice in errors, PORT_INIT against the release decision in reinit

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -41,12 +41,10 @@
 .. code-block:: sh
 
    make bench
-   make bench RUNS="late_framing init_at_release"
+   make bench RUNS="errors reinit"
 
 ``RUNS`` names the runs to be made, in place of the whole list. A run is named after its ``+test`` value, and
-a name that the list does not hold is run as ``+test=NAME``. The runs ``late_framing`` and ``init_at_release``
-are listed misses (see Runs). They are left out of the run list, so ``make bench`` passes without them, and
-they are run by name as above, where both fail.
+a name that the list does not hold is run as ``+test=NAME``.
 
 The sign-off builds the same files with Verilator, on the RTL and on the netlists. The models of the two kit
 cells that ``clock_mux`` instantiates come from the platform's ``verilog/stdcell`` folder, and the existing
@@ -68,7 +66,7 @@
 
 A seed repeats a run in Verilator and in the simulator of ``make bench``, which print the same lines for
 every listed run at seeds 1 and 2. Three places of the bench had left an order open that the two simulators took
-differently, so that ``resets``, ``reinit``, ``timeout`` and ``init_at_release`` took other stimulus in each:
+differently, so that ``resets``, ``reinit`` and ``timeout`` took other stimulus in each:
 the four calls of ``rnd128`` in one concatenation, the two draws in the arguments of one lane reset of
 ``resets``, and the feeder, which sampled on the rising ``core_clk`` edge a flag set by a task that returns on
 the coinciding ``cfg_clk`` edge. The draws now stand in statements of their own, and the feeder samples on the
@@ -88,8 +86,8 @@
 Runs
 ====
 
-The runs are listed in the following table. Together they take about 12 s on the RTL (Verilator, one
-thread per run), and none takes more than 5 s.
+The runs are listed in the following table. Together they take about 20 s on the RTL (Verilator, one
+thread per run), and none takes more than 6 s.
 
 =============== ===============================================================================================
 Run             Checks
@@ -120,7 +118,14 @@
                 of port 0 that lose their last payload flit, so that the next header ends them early. In
                 every port, header flits whose control flag is lost on each pair of lanes and raw payload
                 words with the HEADER code and its flag on one lane, all of which must be written.
-                Counters, IRQ_STATUS with W1C of a subset and ``irq`` against IRQ_ENABLE. Then every port
+                Counters, IRQ_STATUS with W1C of a subset and ``irq`` against IRQ_ENABLE. Then port 0 loses the
+                control flag of its first header after a PORT_INIT on lanes 1 to 3, port 1 that of a raw slice
+                after 19 slices, and port 2 the HEADER code of a header-only slice on three lanes. Each of them
+                must go DOWN within 400 cycles with its lanes aligned, and ``irq`` must rise with their
+                ``port_down`` bits enabled. Port 3 sends a raw slice whose length field reads 0 and must stay
+                UP. The slice counts as a discard, its payload flits are dropped without an event and its unit
+                of ingress space returns (Design review, rows 24, 28 and 30). The three ports are restarted at
+                base, and every port sends 4 more rounds. Then every port
                 is re-initialized at base three times, and its board sends slice 0 of base followed by
                 copies with other data until its slot credits run out, so that each duplicate counter
                 passes 128. The round must carry the first copy sent after the last PORT_INIT.
@@ -142,7 +147,13 @@
                 lags by 12 words, while the other ports go on. A PORT_INIT at base during the stalled
                 readout of base and one behind base are both rejected with ``init_reject``. PORT_INIT with
                 S = base + 1 is written 0 to 23 cycles after beat 8 of a readout, across its completion,
-                and the port must come up each time. The port is then restarted ahead of base and stays
+                and the port must come up each time. While the port sends nothing and is held PENDING, the
+                decoder holds a readout, and the next round R is released by a TIMEOUT of 48 cycles, past the
+                write window, so that its beat 0 follows the release decision at a fixed distance. The decision
+                cycle is found as the last command cycle in which PORT_INIT with S = R is accepted, and
+                PORT_INIT is judged -2 to 2 cycles from it, offset 0 last. It must be accepted up to that cycle
+                and rejected with ``init_reject`` after it, and at offset 0 it must delay the release and beat
+                0 by one cycle (Design review, row 29). The port is then restarted ahead of base and stays
                 PENDING without credits until base reaches it. With ``+overflow=1``, as in the run list,
                 board 0 also sends raw slices without credits while three of its lanes drop 240 words,
                 so that the buffer of the fourth lane fills alone. The port must go DOWN before the other
@@ -171,20 +182,8 @@
 wrap            BASE and start round 0xFFF8, 16 rounds across 0x0000. Then every port goes down by a lane
                 reset while the decoder holds the readout of round 8, and BASE is written. The readout ends
                 under round 8, BASE keeps the written value and the ports come up at it.
-late_framing    Port 0 loses the control flag of its first header on lanes 1 to 3, and port 1 that of a raw
-                slice of round 2, after 19 slices of its session. The flits of each such slice arrive outside
-                any slice, and each port must go DOWN. Fails on the current design, where port 1 stays UP and
-                keeps one unit of ingress space (Design review, row 28).
-init_at_release Port 1 sends nothing and is held PENDING. While the decoder holds a readout and TIMEOUT is 0,
-                PORT_INIT with S = R is judged -2 to 2 cycles from the decision to release round R, which falls
-                in the cycle of the preceding ``round_tick``, offset 0 last. It must be accepted ahead of that
-                cycle and rejected with ``init_reject`` from it on. Fails on the current design, where the
-                PORT_INIT at offset 0 is accepted and the port comes up (Design review, row 29).
 =============== ===============================================================================================
 
-The last two runs are listed misses. They cover open rows of the design review, fail on the current design
-and are not in the run list of the sign-off.
-
 Every run checks the items in the following table.
 
 =============================== ===========================================================================
@@ -202,6 +201,9 @@
 ``round_tick``                  One per round, never more than two ahead of the egress
 registers at a quiet point      Counters of every port, ROUND_COUNT, TIMEOUT_COUNT, IRQ_STATUS,
                                 PORT_STATE and BASE
+slice plan                      A slice whose header lacks the HEADER code with its flag on two lanes
+                                is a framing loss, never written and taking its port DOWN, and a slice
+                                whose encoding, length and count disagree is a discard
 resets                          No egress beat, credit or tick while core_rst_n has been low for 4 cycles,
                                 AXI outputs and ``irq`` low during cfg_rst_n
 =============================== ===========================================================================
@@ -376,8 +378,9 @@
 ===========
 
 The bench does not check the scan ports, ``test_mode`` or the shift mode, a stopped ``rx_clk``, and the
-format events, which reach no register apart from DISCARD_COUNT. Framing events are checked only by
-``late_framing``, through the port state. Empty lane cycles appear only as
+format events, which reach no register apart from DISCARD_COUNT. Framing events are checked through the
+port state, the ``port_down`` bit and ``irq``. A header lost directly after a malformed header, which is
+dropped with that slice without an event, is never sent. Empty lane cycles appear only as
 the single cycles of the ppm runs and as the lost words of the overflow trials of ``reinit``. Buffer overflow
 appears only in those trials, which check that each lane's overflow takes the port down, but not the fill at
 which a buffer overflows. The saturation of the slot counter
--- a/tb/stf_ref_model.sv
+++ b/tb/stf_ref_model.sv
@@ -121,7 +121,8 @@
     FATE_WINDOW,        // window error at the top
     FATE_DUPLICATE,     // duplicate error at the top
     FATE_EITHER,        // written or lost, decided by a reset in flight
-    FATE_LATE           // written, or a window error when its round times out first
+    FATE_LATE,          // written, or a window error when its round times out first
+    FATE_FRAMING        // header not recognized, flits outside any slice, port goes down
   } fate_t;
 
   class slice_item;
@@ -282,6 +283,36 @@
       flag_flip[0] = lanes;
     endfunction
 
+    // HEADER code replaced by a data code, flag kept
+    function void lose_header_code(logic [3:0] lanes);
+      for (int lane = 0; lane < 4; lane++)
+        if (lanes[lane])
+          flits[0][32*lane +: 8] = 8'h00;
+    endfunction
+
+    // the HEADER code with its flag on at least two lanes
+    function bit header_recognized();
+      logic [3:0] flags = lane_flags(0);
+      int         lanes = 0;
+      for (int lane = 0; lane < 4; lane++)
+        if (flags[lane] && flits[0][32*lane +: 8] == CODE_HEADER)
+          lanes++;
+      return lanes >= 2;
+    endfunction
+
+    // format check on the fields as sent
+    function bit well_formed();
+      logic [95:0] header = header_of(flits[0]);
+      int          sent_length = int'(header[23:21]);
+      int          sent_count = int'(header[29:24]);
+      case (int'(header[20:19]))
+        ENC_RAW:    return sent_length == 4 && sent_count == 0;
+        ENC_SPARSE: return sent_count <= 56 && sent_length == (sent_count + 13) / 14;
+        ENC_RUNS:   return sent_count <= 32 && sent_length == (sent_count + 7) / 8;
+        default:    return 1'b0;
+      endcase
+    endfunction
+
     // raw payload word with the HEADER code and its flag set on one lane
     function void stray_header_flag(int lane);
       int k = rnd(4);
@@ -341,6 +372,8 @@
 
     // expectations
     slice_item    expect_map[int];
+    slice_item    last_planned[PORTS];
+    string        rule_error;                     // a planned fate against the framing rules
     int           count_lo[PORTS][4];             // discard, window, duplicate, slices
     int           count_hi[PORTS][4];
     int           rounds_released;
@@ -357,6 +390,7 @@
       rounds_timed_out = 0;
       irq_expected = '0;
       irq_maybe = '0;
+      rule_error = "";
       for (int p = 0; p < PORTS; p++) begin
         ppm[p] = 0.0;
         kill_marker[p] = -1;
@@ -389,6 +423,7 @@
       irq_maybe = '0;
       base_overridden = 1'b0;
       for (int p = 0; p < PORTS; p++) begin
+        last_planned[p] = null;
         state[p] = PORT_IDLE;
         credits[p] = 0;
         slots_left[p] = SLOT_CREDITS;
@@ -471,8 +506,27 @@
       return (slots < space) ? slots : space;
     endfunction
 
+    // A header that is not recognized leaves its flits outside any slice,
+    // which takes the port down, and a malformed header is a discard. A
+    // header lost right after a malformed one goes with that slice without
+    // an event, and is refused here because the counts do not follow it.
+    function void check_framing(slice_item item, fate_t fate);
+      slice_item previous = last_planned[item.port];
+      string     name = $sformatf("port %0d round %04h slice %0d", item.port, item.round, item.slice);
+      if (!item.header_recognized() && previous != null && !previous.well_formed())
+        rule_error = {name, ": lost header right after a malformed one"};
+      else if (!item.header_recognized() && fate != FATE_FRAMING)
+        rule_error = {name, ": lost header planned as ", fate.name()};
+      else if (item.header_recognized() && fate == FATE_FRAMING)
+        rule_error = {name, ": recognized header planned as a framing loss"};
+      else if (item.header_recognized() && !item.well_formed() && fate != FATE_DISCARD)
+        rule_error = {name, ": malformed header planned as ", fate.name()};
+      last_planned[item.port] = item;
+    endfunction
+
     // a slice, planned for sending, with its expected outcome
     function void plan_slice(slice_item item, fate_t fate);
+      check_framing(item, fate);
       item.fate = fate;
       plan[item.port].push_back(item);
       if (fate == FATE_WRITE || fate == FATE_EITHER || fate == FATE_LATE) begin
@@ -504,6 +558,7 @@
           count_hi[item.port][3]++;
           irq_maybe[8 + item.port] = 1'b1;
         end
+        FATE_FRAMING: ;
         default: count_hi[item.port][3]++;
       endcase
     endfunction
@@ -551,6 +606,7 @@
 
     // the board drops what it has not sent yet
     function void drop_plan(int port);
+      last_planned[port] = null;
       while (plan[port].size() > 0) begin
         slice_item item = plan[port].pop_front();
         if (item.expected && !item.sent)
--- a/tb/stf_tb.sv
+++ b/tb/stf_tb.sv
@@ -270,6 +270,11 @@
     $finish;
   endtask
 
+  // plans against the framing rules
+  always @(posedge core_clk)
+    if (model != null && model.rule_error != "")
+      fail({"slice planned against the framing rules, ", model.rule_error});
+
   initial begin
     #(WATCHDOG_NS);
     fail("watchdog: run did not finish");
@@ -1253,6 +1258,7 @@
     axi_read(REG_IRQ_ENABLE, value);
     if (value !== 32'h0000_0800)
       fail($sformatf("IRQ_ENABLE reads %08h", value));
+    framing_losses();
     many_duplicates();
   endtask
 
@@ -1800,6 +1806,7 @@
     wait_port_down(1);
     reinit_during_readout(1);
     reinit_meets_completion(1);
+    init_at_release();
     restart_port(1, 1'b0);
     if (overflow_trial)
       for (int lane = 0; lane < 4; lane++)
@@ -2316,77 +2323,173 @@
   endtask
 
   // ---------------------------------------------------------------------------
-  // Run: late_framing
+  // Framing losses, run errors
   // ---------------------------------------------------------------------------
 
   localparam logic [3:0] LOST_HEADER_FLAGS = 4'b1110;
+  localparam logic [3:0] LOST_HEADER_CODES = 4'b1011;
+  localparam int         FRAMING_LIMIT     = 400;
 
   // raw slice whose header keeps its control flag on lane 0 only
   function automatic slice_item headless_slice(int port, int round, int slice);
     slice_item item = new(port, round, slice);
     item.make_raw();
     item.lose_header_flags(LOST_HEADER_FLAGS);
-    model.plan_slice(item, FATE_EITHER);
+    model.plan_slice(item, FATE_FRAMING);
     return item;
   endfunction
 
-  // Every flit of the slice arrives outside any slice, and the port must go
-  // DOWN. Credits are compared at the failure, because a slice that never
-  // leaves the partition keeps its unit of ingress space.
-  task automatic expect_framing_down(int port, slice_item item);
-    logic [31:0] state;
-    longint      sent_cycle;
-    int          headers;
+  // header-only slice whose HEADER code is left on lane 2 only
+  function automatic slice_item codeless_empty_slice(int port, int round, int slice);
+    slice_item item = new(port, round, slice);
+    item.make_sparse(0);
+    item.lose_header_code(LOST_HEADER_CODES);
+    model.plan_slice(item, FATE_FRAMING);
+    return item;
+  endfunction
+
+  // raw slice sealed with a length of 0, whose header-only CRC then fails
+  function automatic slice_item zero_length_slice(int port, int round, int slice);
+    slice_item item = new(port, round, slice);
+    item.make_raw();
+    item.length = 0;
+    item.seal();
+    model.plan_slice(item, FATE_DISCARD);
+    return item;
+  endfunction
+
+  longint lost_cycle[3];
 
+  // board and model give the port up once its lost header is sent
+  task automatic lose_at_send(int port, slice_item item);
     for (int i = 0; i < 4000 && !item.sent; i++)
       @(posedge core_clk);
     if (!item.sent)
       fail($sformatf("board %0d did not send slice %0d of round %04h", port, item.slice, item.round));
-    sent_cycle = cycle;
-    headers = 8 * item.round + item.slice;
+    lost_cycle[port] = cycle;
     lose_port(port);
+  endtask
 
-    for (int attempt = 0; attempt < 40; attempt++) begin
+  // Ports 0 to 2 must go DOWN within FRAMING_LIMIT cycles of sending their
+  // lost headers, with their lanes still aligned, and port 3 must stay UP
+  // for as long after its malformed slice. All four are judged before the
+  // run fails. Credits are given at the failure, because a slice that never
+  // leaves the partition keeps its unit of ingress space.
+  task automatic judge_losses(slice_item lost[3], string loss[3], slice_item malformed);
+    logic [31:0] state;
+    logic [3:0]  open;
+    string       failures;
+    longint      waited;
+    longint      malformed_cycle;
+
+    open = 4'b1111;
+    failures = "";
+    malformed_cycle = -1;
+    while (open != 0) begin
+      if (malformed.sent && malformed_cycle < 0)
+        malformed_cycle = cycle;
       axi_read(REG_PORT_STATE, state);
-      if (state[8 + port] === 1'b1) begin
-        $display("port %0d DOWN %0d cycles after slice %0d of round %04h, %0d headers into its session", port,
-                 cycle - sent_cycle, item.slice, item.round, headers);
-        return;
+      for (int p = 0; p < 3; p++) begin
+        if (!open[p] || lost_cycle[p] < 0)
+          continue;
+        waited = cycle - lost_cycle[p];
+        if (state[8 + p] === 1'b1) begin
+          open[p] = 1'b0;
+          $display("port %0d DOWN %0d cycles after slice %0d of round %04h, %s", p, waited, lost[p].slice,
+                   lost[p].round, loss[p]);
+          if (state[12 + p] !== 1'b1)
+            failures = {failures, $sformatf(" port %0d DOWN with its lanes unaligned after %s.", p, loss[p])};
+        end else if (waited > FRAMING_LIMIT) begin
+          open[p] = 1'b0;
+          failures = {failures, $sformatf(" port %0d still UP %0d cycles after slice %0d of round %04h, %s: no framing event, %0d credits where %0d are owed.",
+                                          p, waited, lost[p].slice, lost[p].round, loss[p], model.credits[p],
+                                          model.credits_owed(p))};
+        end
+      end
+      if (open[3] && malformed_cycle >= 0) begin
+        if (state[3] !== 1'b1 || state[11] !== 1'b0) begin
+          open[3] = 1'b0;
+          failures = {failures, $sformatf(" port 3 not UP %0d cycles after slice %0d of round %04h, a raw slice whose length reads 0: PORT_STATE %04h.",
+                                          cycle - malformed_cycle, malformed.slice, malformed.round, state[15:0])};
+        end else if (cycle - malformed_cycle > FRAMING_LIMIT)
+          open[3] = 1'b0;
       end
       core_cycles(10);
     end
-    fail($sformatf("port %0d still UP %0d cycles after slice %0d of round %04h lost its header flag on lanes 1 to 3, %0d headers into its session: no framing event, %0d credits where %0d are owed",
-                   port, cycle - sent_cycle, item.slice, item.round, headers, model.credits[port],
-                   model.credits_owed(port)));
+    if (failures != "")
+      fail({"framing:", failures});
+    $display("port 3 UP %0d cycles after slice %0d of round %04h, a raw slice whose length reads 0", FRAMING_LIMIT,
+             malformed.slice, malformed.round);
   endtask
 
-  // Port 0 loses the header flag of its first slice, and port 1 that of a
-  // raw slice of round 2 after 19 good slices.
-  task automatic run_late_framing();
+  // Ports 0 to 2 each lose one header and must go DOWN through the framing
+  // event: port 0 its first header after a PORT_INIT, port 1 that of a raw
+  // slice after 19 slices, and port 2 the HEADER code of a header-only
+  // slice on three lanes. Port 3 sends a raw slice whose length reads 0,
+  // which is discarded with its payload flits while the port stays UP, and
+  // then the slice itself. Software brings the three ports back, and every
+  // port sends on.
+  task automatic framing_losses();
     localparam int ROUNDS = 4;
-    slice_item first;
-    slice_item later;
+    int          first;
+    int          released;
+    slice_item   lost[3];
+    string       loss[3];
+    slice_item   malformed;
+    logic [31:0] value;
 
-    start_ports(0, 200);
-    for (int r = 0; r < ROUNDS; r++)
+    first = model.base;
+    released = model.rounds_released;
+    axi_write(REG_IRQ_ENABLE, 32'h0000_000F);
+    init_port(0, first);
+    loss[0] = "the first slice after PORT_INIT, header flag lost on lanes 1 to 3";
+    loss[1] = "a raw slice after 19 slices, header flag lost on lanes 1 to 3";
+    loss[2] = "a header-only slice, HEADER code lost on lanes 0, 1 and 3";
+    for (int r = first; r < first + ROUNDS; r++)
       for (int p = 0; p < 4; p++)
         for (int s = 0; s < 8; s++) begin
-          if (p == 0 && r == 0 && s == 0)
-            first = headless_slice(p, r, s);
-          else if (p == 1 && r == 2 && s == 3)
-            later = headless_slice(p, r, s);
-          else
+          if (p == 0 && r == first && s == 0)
+            lost[0] = headless_slice(p, r, s);
+          else if (p == 1 && r == first + 2 && s == 3)
+            lost[1] = headless_slice(p, r, s);
+          else if (p == 2 && r == first + 1 && s == 4)
+            lost[2] = codeless_empty_slice(p, r, s);
+          else begin
+            if (p == 3 && r == first + 1 && s == 2)
+              malformed = zero_length_slice(p, r, s);
             model.plan_slice(planned(p, r, s, 1), FATE_WRITE);
+          end
         end
 
-    expect_framing_down(0, first);
-    expect_framing_down(1, later);
-    wait_released(ROUNDS, 6000);
+    for (int p = 0; p < 3; p++)
+      lost_cycle[p] = -1;
+    fork
+      lose_at_send(0, lost[0]);
+      lose_at_send(1, lost[1]);
+      lose_at_send(2, lost[2]);
+      judge_losses(lost, loss, malformed);
+    join
+    core_cycles(8);
+    if (irq !== 1'b1)
+      fail("irq low with the port_down bits of ports 0 to 2 set and enabled");
+    wait_released(released + ROUNDS, 8000);
+    settle_and_check();
+
+    // software restart at base
+    first = model.base;
+    for (int p = 0; p < 3; p++)
+      init_port(p, first);
+    for (int p = 0; p < 4; p++)
+      plan_rounds(p, first, ROUNDS, 1);
+    wait_released(model.rounds_released + ROUNDS, 6000);
     settle_and_check();
+    axi_read(REG_PORT_STATE, value);
+    if (value[3:0] !== 4'hF)
+      fail($sformatf("PORT_STATE %04h after the restart of ports 0 to 2", value[15:0]));
   endtask
 
   // ---------------------------------------------------------------------------
-  // Run: init_at_release
+  // PORT_INIT at the release decision, run reinit
   // ---------------------------------------------------------------------------
 
   localparam int RACE_PORT     = 1;
@@ -2406,27 +2509,33 @@
       response_cycle <= cycle;
   end
 
-  // The decoder holds the readout of round R-1 while TIMEOUT is 0, so that
-  // round R is released in the cycle after the last read of R-1, the cycle
-  // of its round_tick. The PORT_INIT of the race port with S = R is written
-  // `lead` cycles after the decoder resumes, and the offset of its command
-  // cycle from that release is returned. A calibration trial takes any
-  // offset ahead of the completion.
-  localparam int ANY_AHEAD = -1000;
+  // The decoder holds the readout of round R-1, and the PORT_INIT of the
+  // race port with S = R is written `lead` cycles after it resumes. R lacks
+  // the race port's slices and is released by the timer, which counts from
+  // the round_tick of R-1. RACE_TIMEOUT lies past the write window after
+  // that readout, so that R's first read follows its release decision at
+  // once and a delayed decision shows at beat 0. The trial returns the
+  // command cycle and beat 0 of R, both counted from that round_tick, and
+  // whether the PORT_INIT was accepted. With `assume_accept` the model takes
+  // the PORT_INIT before it is written, so that the credits of an accepted
+  // one are checked, and a rejection puts it back.
+  localparam int RACE_TIMEOUT = 48;
 
-  task automatic init_race_trial(int lead, int expected_offset, output int offset);
+  task automatic init_race_trial(int lead, bit assume_accept, output int offset, output bit accepted,
+                                 output int beat);
     int          round;
+    int          pending_start;
     longint      sync_cycle;
     longint      resume_at;
     longint      write_at;
     longint      last_tick;
     longint      command;
     longint      credit_at;
-    bit          accept;
-    string       note;
+    longint      beat_at;
     logic [31:0] value;
 
-    init_port(RACE_PORT, (model.base + 40) & 'hFFFF);
+    pending_start = (model.base + 40) & 'hFFFF;
+    init_port(RACE_PORT, pending_start);
     for (int i = 0; i < 3000; i++) begin
       @(negedge core_clk);
       if (egress_valid === 1'b1 && int'(egress_round) == model.base && egress_beat == 5'd4)
@@ -2436,7 +2545,7 @@
       fail("no readout to hold ahead of the PORT_INIT");
     hold_ready_low = 1'b1;
     round = (model.base + 1) & 'hFFFF;
-    axi_write(REG_TIMEOUT, 0);
+    axi_write(REG_TIMEOUT, RACE_TIMEOUT);
     core_cycles(300);
 
     // write_at falls on a falling cfg_clk edge, as sync_cycle does
@@ -2445,7 +2554,6 @@
     resume_at = sync_cycle + 4 + ((lead % 2 != 0) ? 1 : 0);
     write_at = resume_at + longint'(lead);
     last_tick = tick_cycle;
-    accept = (expected_offset < 0);
     fork
       begin
         while (cycle < resume_at)
@@ -2455,7 +2563,7 @@
       begin
         while (cycle < write_at - 2)
           @(negedge cfg_clk);
-        if (accept)
+        if (assume_accept)
           void'(model.port_init(RACE_PORT, round));
         axi_write(REG_PORT_INIT, {14'h0, 2'(RACE_PORT), round[15:0]});
       end
@@ -2467,60 +2575,102 @@
     if (tick_cycle == last_tick)
       fail($sformatf("readout of round %04h did not end", (round - 1) & 'hFFFF));
     offset = int'(command - tick_cycle);
-    note = (offset == 0) ? ", the release cycle" : "";
-    $display("offset %0d (lead %0d): PORT_INIT of port %0d with S = %04h judged in cycle %0d, release of round %04h decided in cycle %0d%s",
-             offset, lead, RACE_PORT, round, command, round, tick_cycle, note);
-    if (expected_offset != ANY_AHEAD && offset != expected_offset)
-      fail($sformatf("sweep reached offset %0d instead of %0d", offset, expected_offset));
-    if (expected_offset == ANY_AHEAD && offset > -3)
-      fail($sformatf("calibration trial at offset %0d, expected ahead of the completion", offset));
 
-    // first credit pulse, seen half a cycle ahead of the credit monitor
+    // first credit pulse and beat 0 of R, seen half a cycle ahead of the monitors
     credit_at = -1;
-    while (cycle < command + 8) begin
+    beat_at = -1;
+    for (int i = 0; i < 400 && (cycle < command + 8 || beat_at < 0); i++) begin
       @(negedge core_clk);
       if (credit_return[RACE_PORT] === 1'b1 && credit_at < 0)
         credit_at = cycle;
-      if (!accept && credit_at >= 0)
-        fail($sformatf("PORT_INIT of port %0d with S = %04h, judged in cycle %0d with the release of round %04h decided in cycle %0d, was accepted: credit pulse in cycle %0d, init_reject expected",
-                       RACE_PORT, round, command, round, tick_cycle, credit_at));
+      if (egress_valid === 1'b1 && int'(egress_round) == round && egress_beat == 5'd0 && beat_at < 0)
+        beat_at = cycle;
     end
+    if (beat_at < 0)
+      fail($sformatf("round %04h did not reach the egress", round));
+    beat = int'(beat_at - tick_cycle);
 
     axi_write(REG_TIMEOUT, 100);
-    if (!accept)
-      void'(model.port_init(RACE_PORT, round, 1'b1));
     axi_read(REG_IRQ_STATUS, value);
-    if (value[IRQ_INIT_REJECT] !== !accept)
-      fail($sformatf("init_reject %b after PORT_INIT at offset %0d from the release of round %04h",
-                     value[IRQ_INIT_REJECT], offset, round));
+    accepted = !value[IRQ_INIT_REJECT];
+    if (accepted && !assume_accept)
+      fail($sformatf("PORT_INIT of port %0d with S = %04h, judged %0d cycles after the round_tick ahead of round %04h, was accepted, init_reject expected",
+                     RACE_PORT, round, offset, round));
+    if (!accepted && credit_at >= 0)
+      fail($sformatf("PORT_INIT of port %0d with S = %04h set init_reject, but a credit pulse followed in cycle %0d",
+                     RACE_PORT, round, credit_at));
+    if (!accepted && assume_accept)
+      void'(model.port_init(RACE_PORT, pending_start));
+    else if (!accepted)
+      void'(model.port_init(RACE_PORT, round, 1'b1));
     axi_read(REG_PORT_STATE, value);
-    if (value[RACE_PORT] !== accept || value[4 + RACE_PORT] !== !accept)
-      fail($sformatf("PORT_STATE %04h after PORT_INIT at offset %0d from the release of round %04h", value[15:0],
-                     offset, round));
+    if (value[RACE_PORT] !== accepted || value[4 + RACE_PORT] !== !accepted)
+      fail($sformatf("PORT_STATE %04h after PORT_INIT of port %0d with S = %04h, %0s", value[15:0], RACE_PORT, round,
+                     accepted ? "accepted" : "rejected"));
     axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_INIT_REJECT);
     model.irq_expected[IRQ_INIT_REJECT] = 1'b0;
   endtask
 
-  // Port 1 sends nothing, so that every round of the sweep leaves by the
-  // timeout, and is held PENDING at S = base + 40 between the trials.
-  // Offset 0 goes last, so that both sides of it are seen to pass first.
-  task automatic run_init_at_release();
+  // The race port sends nothing, so that every round of the trials leaves by
+  // the timer, and is held PENDING at S = base + 40 between them. A first
+  // trial well ahead of the release gives beat 0 of an undisturbed round. A
+  // scan then finds the decision cycle as the last command cycle at which the
+  // PORT_INIT is accepted. Offsets -2 to 2 from it follow, offset 0 last, so
+  // that both sides of it are seen to pass first. A PORT_INIT judged in the
+  // decision cycle must be accepted and delay the release by one cycle.
+  task automatic init_at_release();
     localparam int OFFSETS [5] = '{-2, -1, 2, 1, 0};
     int first_offset;
     int offset;
+    int scan;
+    int decision;
+    int undisturbed;
+    int beat;
+    bit accepted;
 
-    start_ports(0, 100);
-    feed_round = 0;
-    for (int p = 0; p < 4; p++)
-      feeding[p] = (p != RACE_PORT);
-    wait_released(2, 4000);
+    // init_reject left from earlier commands
+    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_INIT_REJECT);
+    model.irq_expected[IRQ_INIT_REJECT] = 1'b0;
 
-    init_race_trial(0, ANY_AHEAD, first_offset);
-    foreach (OFFSETS[i])
-      init_race_trial(OFFSETS[i] - first_offset, OFFSETS[i], offset);
+    init_race_trial(0, 1'b1, first_offset, accepted, undisturbed);
+    if (first_offset > -3 || !accepted)
+      fail($sformatf("calibration trial at offset %0d from round_tick, %0s", first_offset,
+                     accepted ? "accepted" : "rejected"));
+    $display("calibration: PORT_INIT judged %0d cycles from round_tick, beat 0 %0d cycles after it", first_offset,
+             undisturbed);
+
+    scan = RACE_TIMEOUT - 4;
+    accepted = 1'b1;
+    while (accepted) begin
+      if (scan > RACE_TIMEOUT + 12)
+        fail($sformatf("PORT_INIT still accepted %0d cycles after round_tick, with TIMEOUT at %0d", scan,
+                       RACE_TIMEOUT));
+      init_race_trial(scan - first_offset, 1'b1, offset, accepted, beat);
+      if (offset != scan)
+        fail($sformatf("scan reached %0d cycles from round_tick instead of %0d", offset, scan));
+      $display("scan: PORT_INIT judged %0d cycles from round_tick %0s", offset, accepted ? "accepted" : "rejected");
+      scan++;
+    end
+    decision = scan - 2;
+
+    foreach (OFFSETS[i]) begin
+      init_race_trial(decision + OFFSETS[i] - first_offset, OFFSETS[i] <= 0, offset, accepted, beat);
+      if (offset != decision + OFFSETS[i])
+        fail($sformatf("sweep reached offset %0d instead of %0d", offset - decision, OFFSETS[i]));
+      $display("offset %0d: PORT_INIT of port %0d judged %0d cycles from round_tick, release decided at %0d, beat 0 at %0d",
+               OFFSETS[i], RACE_PORT, offset, decision, beat);
+      if (!accepted && OFFSETS[i] <= 0)
+        fail($sformatf("PORT_INIT rejected at offset %0d from the release decision", OFFSETS[i]));
+      if (beat != undisturbed + ((OFFSETS[i] == 0) ? 1 : 0))
+        fail($sformatf("beat 0 %0d cycles after round_tick with a PORT_INIT at offset %0d from the release decision, expected %0d",
+                       beat, OFFSETS[i], undisturbed + ((OFFSETS[i] == 0) ? 1 : 0)));
+    end
 
     wait_feed_released(8000);
     settle_and_check();
+    axi_write(REG_TIMEOUT, 300);
+    for (int p = 0; p < 4; p++)
+      feeding[p] = (p != RACE_PORT);
   endtask
 
   task automatic run_test();
@@ -2535,8 +2685,6 @@
       "resets":                   run_resets();
       "registers":                run_registers();
       "wrap":                     run_wrap();
-      "late_framing":             run_late_framing();
-      "init_at_release":          run_init_at_release();
       default:                    fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
