Testbench: release latency from a cycle model of the deskew pop, a reset under scan_clk, a lane buffer held at 60 words

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 02:19:34.570608389 +0000
+++ b/tb/README.rst	2026-12-24 05:21:54.743630463 +0000
@@ -83,7 +83,10 @@
 its ``credit_return`` pulse. The specification allows turnarounds up to 48 core cycles at the full round
 rate, so the boards are well inside it. Unless a run says otherwise, the offset of each port is drawn from
 -300 to +300 ppm. A run can make a board leave one cycle with ``lane_valid`` low on all four lanes at the same
-stream word, after which that word follows, so that the markers stay 256 valid words apart.
+stream word, after which that word follows, so that the markers stay 256 valid words apart. For the buffer
+fill case of ``registers`` a board can also break two of its rules on request. It holds chosen lanes back by a
+number of empty cycles at the first word of its next slice, which adds that many words of skew, and it sends a
+given number of slices without a credit, which later credits pay back.
 
 Runs
 ====
@@ -154,6 +157,11 @@
                 resets of 8 rx cycles with re-initialization, core_rst_n at 16 core cycles in cycles 0 to 3
                 after a write, and all resets together at their minimum lengths. Each is followed by an
                 access in the first cycle after it, and the moments are drawn at random in mid-traffic.
+                Last, all resets together for 32 cycles with ``test_mode`` at 1 and ``scan_en`` at 0, so that
+                every register is clocked by ``scan_clk``, which follows ``cfg_clk``. ID, LANE_LOCK and
+                PORT_STATE are read right after it, and LANE_LOCK must be 0, because no lane can see two
+                markers within 256 ``scan_clk`` cycles. The block then leaves ``test_mode``, is reset and
+                carries two rounds.
 registers       Reset value of every register and of unused addresses, with LANE_LOCK and PORT_STATE at 0
                 before any lane can have seen two markers, read-only and read-write access,
                 byte strobes, both write channel orders, back-to-back writes, a read beside a write, write
@@ -167,7 +175,14 @@
                 before its two synchronizer stages let words in. It must lock two marker intervals later,
                 and one interval later when the marker falls on the first word let in. Last, lane 2, which
                 has stored only markers since its lock (24 marker intervals), is reset the same way before
-                the traffic of the run, which must then flow on port 0 as on the others.
+                the traffic of the run, which must then flow on port 0 as on the others. After the traffic,
+                lane 0 of port 0 is reset between two markers, so that it relocks at a known marker, and port
+                0 is brought up at base. Board 0 then holds lanes 1 to 3 back by 96 words at the start of a
+                burst of twelve five-flit slices, the last of them sent without a credit. Deskew waits for
+                lanes 1 to 3, and the buffer of lane 0 takes all 60 words, below its 64 entries, so port 0
+                must stay UP and every slice must arrive. The burst starts when lane 0 has stored 8 to 13
+                words modulo 16 since its lock, which puts bit 3 of its read pointer at 1 during the fill.
+                Lane 0 is then held back by the same 96 words, and one more round must pass.
 wrap            BASE and start round 0xFFF8, 16 rounds across 0x0000. Then every port goes down by a lane
                 reset while the decoder holds the readout of round 8, and BASE is written. The readout ends
                 under round 8, BASE keeps the written value and the ports come up at it.
@@ -210,16 +225,33 @@
 ===============
 
 The release latency runs from the cycle in which deskew pops a round's last flit to the cycle in which beat
-0 of the round is presented. The pop is inside the block, so the bench places it from the lane pins with the
-ingress registers of the specification. For the last word of the round's last slice, on the lane that takes
-it last, the bench adds two cycles of that port's lane clock (lane input flop, buffer write) to the ``rx_clk``
-edge that takes it. The first core edge after that time takes the write pointer, and the pop falls four core
-edges later (two more synchronizer stages, the Gray-to-binary register and the head register). The figure
-counts core edges from the pop to the edge that launches beat 0, and the paced runs print the range of the
-allowance with the figure. The placement does not hold for the RTL as built. Its buffer is written one lane
-cycle after the pins and the pop falls three core edges after the first core edge that follows, and deskew
-holds a flit while both engines are busy, which the lane pins do not show. The figure is therefore an
-estimate, measured against the pop itself by the check below (Design review, row 32).
+0 of the round is presented. The pop is inside the block, so each board estimates the pops of its port while
+the paced runs last. For every lane word the board notes the ``rx_clk`` edge at which the block writes it to
+the buffer, one edge after the input flop has taken it from the pins. A flit can pop three core edges after
+the first core edge that follows the last of its four writes, through two more synchronizer stages and the
+head register. From there the board steps a cycle model of deskew, the parser, the two engines and the write
+queue with the stage times in the following table. The model takes the slices from the board's own stream
+and assumes that the bank takes every write, which holds in the paced runs.
+
+=========================== ===================================================================================
+Stage                       Rule of the model
+=========================== ===================================================================================
+deskew                      One flit per cycle once its words are in all four head registers. A flit of four
+                            markers is popped and dropped. No pop while the parser stalls
+parser                      One input stage. A header waits there, and stalls deskew, while the engine next in
+                            turn is busy. Engines are taken in turn, and an engine counts a payload flit one
+                            cycle after the stage takes it
+engine                      Six sparse indices or four runs per cycle, each step once the flit that holds its
+                            entries has been counted. A slice is ready two cycles after its last step (three
+                            for run-length) and no sooner than two cycles after its last flit entered the
+                            parser's stage. A raw slice takes no step
+write queue                 Two entries, filled in dispatch order from the oldest engine, which is freed in the
+                            cycle after. Four words per slice, the first from the engine when the queue is empty
+=========================== ===================================================================================
+
+The figure counts core edges from the estimated pop of the round's last flit, the latest over the four
+ports, to the edge that launches beat 0. It replaces a placement from the lane pins alone, which lay 3 cycles
+below to 6 above the pop and is the subject of Design review, row 32.
 
 Release latency check
 =====================
@@ -249,23 +281,24 @@
 ``LATENCY_BUILD``   build/latency   logs and exit status of every run
 =================== =============== ==========================================================
 
-The bench's figure is an estimate, because it places the pop from the lane pins. It lay 3 cycles below to 6
-above the measured worst of the same run over seeds 1 to 100, so that the bench's own limit fails
-``paced_plus`` at seeds 2 and 37 and ``paced_minus`` at seeds 2 and 45, with figures of 25 or 26 where the
-measured worst is 20 or 22. The check gave the results in the following table.
+The bench's figure is the release latency from the boards' estimate of the pop (see Release latency). Over
+seeds 1 to 100 it equalled the measured worst of the same run in each of the 200 runs. Neither the figure nor
+the measured worst reached the limit, so no seed is a listed miss. The check gave the results in the
+following table.
 
 =============== ====== ============================== ============= ============ =========
 Seeds           Runs   Worst of each run (runs)       Worst         Bench figure Wall time
 =============== ====== ============================== ============= ============ =========
-1 to 25         50     19 (11), 20 (32), 21 (6),      22            17 to 25     128 s
+1 to 25         50     19 (11), 20 (32), 21 (6),      22            19 to 22     313 s
                        22 (1)
-1 to 100        200    18 (1), 19 (40), 20 (131),     22            16 to 26     493 s
+1 to 100        200    18 (1), 19 (40), 20 (131),     22            18 to 22     1137 s
                        21 (25), 22 (3)
 =============== ====== ============================== ============= ============ =========
 
 The worst of 22 core cycles falls in ``paced_plus`` at seeds 2 and 44 and in ``paced_minus`` at seed 76. No
-round was contended and every run had 12 rounds. With ``LATENCY_LIMIT=19`` the check fails and names each
-round above 19, and it fails before any run when a file of the probe is missing.
+round was contended and every run had 12 rounds. Both checks ran beside other jobs on the machine, which
+lengthened their wall times. With ``LATENCY_LIMIT=19`` the check fails and names each round above 19, and it
+fails before any run when a file of the probe is missing.
 
 Protocol model findings
 =======================
@@ -317,18 +350,16 @@
                                           lane's phase within its word slot is free (the deskew window allows
                                           for it) and ``rx_rst_n_2`` is asynchronous, so the shifted lane is a
                                           legal input and no run can tell the two apart.
-rx_port 30, lane 0 full compare           Read pointer bit 3 inverted in the full compare. Equivalent for boards
-                                          that keep their rules (an estimate, not a proof). The compare changes
-                                          only at a fill of 56 words as the write side sees it, with read
-                                          pointer bit 3 at 1 (a false overflow), or at 64 (an overflow missed
-                                          until 72). A board that keeps its credits and skew leaves at most
-                                          about 53 words in a buffer: 12 of skew, about 5 of pointer lag, a
-                                          marker and the 7 raw slices of ingress space that the write queue and
-                                          the two engines leave to the buffers. The highest fill that the runs
-                                          reach without breaking a rule is 32 words (``resets``). Only a board
-                                          that breaks its skew or credit rule fills a buffer further, and the
-                                          interface then asks only that the loss stay within its port, which
-                                          both versions meet by taking the port down.
+rx_port 30, lane 0 full compare           Read pointer bit 3 inverted in the full compare. Killed by
+                                          ``registers``. The compare changes only at a fill of 56 words as the
+                                          write side sees it, with read pointer bit 3 at 1 (a false overflow),
+                                          or at 64 (an overflow missed until 72). A board that keeps its credits
+                                          and skew leaves at most about 53 words in a buffer (an estimate), so
+                                          the run breaks both rules. Lane 0 of port 0 takes a burst of 60 words
+                                          while lanes 1 to 3 are held back, with bit 3 of its read pointer at 1.
+                                          The buffer holds 64 words and must drop none, but the mutant sees it
+                                          full at 56, drops the last words and takes port 0 down, and the run
+                                          fails on the port state.
 rx_port 93, deskew restart                ``&lane_reset_n`` stuck at 1 in the deskew restart. Equivalent. A lane
                                           reset also clears that lane's head register on the core side, in the
                                           cycle in which restart would act, and its lock, which reaches deskew a
@@ -361,14 +392,12 @@
                                           entry into UP, PORT_INIT from UP included, loads 64 and 11 in its
                                           first cycle, before a credit can be granted, so the values kept while
                                           the port is not UP reach no output.
-inversion_stf 15, lane 4 scan clock       ``scan_clk`` stuck at 1 at the lane 0 clock mux of port 1. Not caught
-                                          by the RTL bench. It acts only with ``test_mode`` at 1, which the
-                                          interface allows only in the shift mode, whose one defined behavior
-                                          is the shift of the scan chains. The RTL has no chains before
-                                          insertion and drives ``scan_out`` low, so no port of the RTL shows it.
-                                          In the netlist the lane 0 chain of port 1 would not shift, which the
-                                          scan shift bench of the netlist checks. That bench was not run on this
-                                          mutant.
+inversion_stf 15, lane 4 scan clock       ``scan_clk`` stuck at 1 at the lane 0 clock mux of port 1. Killed by
+                                          ``resets``. The run ends with all resets together while ``test_mode``
+                                          is 1, which puts every clock root on ``scan_clk``. The mutant leaves
+                                          lane 4 without a clock, so the reset never reaches its lock, and
+                                          LANE_LOCK reads 0x0010 right after the reset, where every lane must be
+                                          unlocked.
 ========================================= ======================================================================
 
 
@@ -383,4 +412,8 @@
 which a buffer overflows. The saturation of the slot counter
 is reached but not seen at the pins, because the ingress counter limits the credits long before. Credit pulses
 are checked against bounds and at quiet points, not cycle by cycle. The stall timer is checked for release and
-for its enable and TIMEOUT write, not for its exact count.
\ No newline at end of file
+for its enable and TIMEOUT write, not for its exact count.
+
+Two cases narrow these gaps. ``test_mode`` is set only for the last reset of ``resets``, with ``scan_en`` at 0,
+which checks that the reset reaches every lane under ``scan_clk``. ``registers`` holds 60 words in a lane
+buffer, which must not overflow, but the fill at which a buffer does overflow is not checked.
\ No newline at end of file
diff -ruN a/tb/board_model.sv b/tb/board_model.sv
--- a/tb/board_model.sv	2026-12-24 02:19:34.571198523 +0000
+++ b/tb/board_model.sv	2026-12-24 04:15:12.144760758 +0000
@@ -43,6 +43,17 @@
   int           flit_index;
   int           flits_sent;
 
+  // rules broken on request
+  int           credit_debt;            // slices that may still go without a credit
+  logic [3:0]   hold_lanes;             // lanes held back at the start of the next slice
+  int           hold_length;
+  longint       hold_word [4];          // stream word that a lane follows by hold_cycles empty cycles
+  int           hold_cycles [4];
+
+  // words stored on every locked lane from stream word count_from on
+  longint       count_from;
+  int           stored_count;
+
   initial begin
     running = 1'b0;
     rx_clk = '0;
@@ -52,6 +63,13 @@
     credits = 0;
     current = null;
     flits_sent = 0;
+    credit_debt = 0;
+    hold_lanes = '0;
+    hold_length = 0;
+    for (int lane = 0; lane < 4; lane++)
+      hold_word[lane] = -1;
+    count_from = -1;
+    stored_count = 0;
   end
 
   // empty cycles that the lanes insert before stream word n
@@ -97,6 +115,18 @@
         stream_patch[n % DEPTH][lane] = model.patch_code[PORT][lane];
         model.patch_word[PORT][lane] = -1;
       end
+    if (count_from >= 0 && n >= count_from
+        && !(stream_ctrl[n % DEPTH][0] && stream_data[n % DEPTH][7:0] == CODE_IDLE))
+      stored_count++;
+  endfunction
+
+  // lanes that follow stream word n by a number of empty cycles
+  function automatic void hold_at(longint n, logic [3:0] lanes, int cycles);
+    for (int lane = 0; lane < 4; lane++)
+      if (lanes[lane]) begin
+        hold_word[lane] = n;
+        hold_cycles[lane] = cycles;
+      end
   endfunction
 
   // marker, slice flit or idle
@@ -130,9 +160,15 @@
       flit_index = 0;
     end
 
-    if (current == null && credits > 0 && model.plan[PORT].size() > 0) begin
+    if (current == null && credits + credit_debt > 0 && model.plan[PORT].size() > 0) begin
       current = model.plan[PORT].pop_front();
+      if (credits <= 0)
+        credit_debt--;
       credits--;
+      if (hold_lanes != '0) begin
+        hold_at(n, hold_lanes, hold_length);
+        hold_lanes = '0;
+      end
       flit_index = 0;
       model.sent_slices[PORT]++;
       model.last_round_started[PORT] = current.round;
@@ -148,7 +184,7 @@
     flits_sent++;
     flit_index++;
     if (flit_index == current.flits.size()) begin
-      model.slice_sent(current, take_time(n), period);
+      model.slice_sent(current, take_time(n));
       current = null;
     end
   endfunction
@@ -182,10 +218,19 @@
     longint cycle;
     longint index;
     int     delay;
+    int     held;
+    int     hold_left;
+    bit     valid;
+    longint on_pins;        // stream word driven since this edge, -1 none
+    longint taken;          // stream word in the block's input flop
 
     initial begin
       cycle = 0;
       delay = 0;
+      held = 0;
+      hold_left = 0;
+      on_pins = -1;
+      taken = -1;
       lane_cycle[lane] = 0;
       wait (running);
       for (longint edge_count = 0; ; edge_count++) begin
@@ -197,15 +242,34 @@
     end
 
     always @(posedge rx_clk[lane]) begin
-      index = cycle - longint'(model.skew[PORT][lane]) - longint'(delay);
+      // the block writes its buffer one edge after its input flop
+      if (taken >= 0)
+        word_written(lane, taken);
+      taken = on_pins;
+      on_pins = -1;
+
+      index = cycle - longint'(model.skew[PORT][lane]) - longint'(delay) - longint'(held);
       cycle <= cycle + 1;
       lane_cycle[lane] = cycle + 1;
-      lane_valid[lane] <= (model.pause_words[PORT][lane] == 0);
+      valid = (model.pause_words[PORT][lane] == 0);
+      lane_valid[lane] <= valid;
       if (model.pause_words[PORT][lane] > 0)
         model.pause_words[PORT][lane]--;
 
+      // empty cycles held on this lane alone, after which the same word follows
+      if (hold_left == 0 && index == hold_word[lane]) begin
+        hold_left = hold_cycles[lane];
+        hold_word[lane] = -1;
+      end
+      if (hold_left > 0) begin
+        hold_left--;
+        held++;
+        lane_valid[lane] <= 1'b0;
+        lane_ctrl[lane] <= 1'b1;
+        lane_data[lane] <= {24'h0, CODE_IDLE};
+
       // one empty cycle, after which the same word follows
-      if (delay < gap_words.size() && index == gap_words[delay]) begin
+      end else if (delay < gap_words.size() && index == gap_words[delay]) begin
         delay++;
         lane_valid[lane] <= 1'b0;
         lane_ctrl[lane] <= 1'b1;
@@ -219,8 +283,291 @@
       end else begin
         lane_ctrl[lane] <= stream_ctrl[index % DEPTH][lane];
         lane_data[lane] <= stream_data[index % DEPTH][32*lane +: 32];
+        if (valid)
+          on_pins = index;
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Deskew pop estimate
+  // ---------------------------------------------------------------------------
+
+  // Stages of the block. A flit can pop POP_EDGES core edges after the first
+  // edge that follows its last buffer write: two more synchronizer stages,
+  // then the head register.
+  localparam int POP_EDGES     = 3;
+  localparam int ENGINES       = 2;
+  localparam int SPARSE_FLIT   = 14;  // indices per payload flit
+  localparam int SPARSE_STEP   = 6;   // indices per engine cycle
+  localparam int RUNS_FLIT     = 8;
+  localparam int RUNS_STEP     = 4;
+
+  typedef struct {
+    real    written;        // last of the four buffer writes
+    longint first_edge;     // first core edge after that write, -1 not yet reached
+    bit     marker;
+    bit     header;
+    int     round;
+    int     encoding;
+    int     length;
+    int     count;
+  } flit_t;
+
+  bit            estimating;
+  longint        next_flit;              // oldest stream word not yet in every buffer
+  logic [3:0]    written_lanes [longint];
+  real           written_at [longint];
+  flit_t         arrivals[$];
+
+  function automatic void word_written(int lane, longint n);
+    if (!estimating || n < next_flit)
+      return;
+    if (!written_lanes.exists(n))
+      written_lanes[n] = '0;
+    written_lanes[n][lane] = 1'b1;
+    written_at[n] = $realtime;
+    while (written_lanes.exists(next_flit) && written_lanes[next_flit] == 4'hF) begin
+      flit_arrived(next_flit, written_at[next_flit]);
+      written_lanes.delete(next_flit);
+      written_at.delete(next_flit);
+      next_flit++;
+    end
+  endfunction
+
+  // idles are not stored, markers and slice flits are
+  function automatic void flit_arrived(longint n, real written);
+    logic [127:0] data;
+    logic [3:0]   ctrl;
+    logic [95:0]  header;
+    int           header_lanes;
+    flit_t        flit;
+
+    data = stream_data[n % DEPTH];
+    ctrl = stream_ctrl[n % DEPTH];
+    if (ctrl[0] && data[7:0] == CODE_IDLE)
+      return;
+    header_lanes = 0;
+    for (int lane = 0; lane < 4; lane++)
+      if (ctrl[lane] && data[32*lane +: 8] == CODE_HEADER)
+        header_lanes++;
+    header = header_of(data);
+    flit.written    = written;
+    flit.first_edge = -1;
+    flit.marker     = ctrl[0] && data[7:0] == CODE_MARKER;
+    flit.header     = header_lanes >= 2;
+    flit.round      = int'(header[15:0]);
+    flit.encoding   = int'(header[20:19]);
+    flit.length     = int'(header[23:21]);
+    flit.count      = int'(header[29:24]);
+    arrivals.push_back(flit);
+  endfunction
+
+  // parser input stage and framing
+  bit            stage_valid;
+  flit_t         stage;
+  bit            slice_open;
+  int            payload_left;
+  bit            slice_end;
+  int            dispatch;
+  int            current_engine;
+
+  // engines
+  bit            engine_busy [ENGINES];
+  bit            engine_passed [ENGINES];
+  int            engine_encoding [ENGINES];
+  int            engine_left [ENGINES];
+  int            engine_step [ENGINES];
+  int            engine_flits [ENGINES];
+  int            engine_length [ENGINES];
+  bit            engine_shown [ENGINES];       // last step still in the bitmap pipeline
+  bit            engine_picked [ENGINES];
+  bit            engine_ran [ENGINES];
+
+  // write queue of two entries
+  int            queue_head;
+  bit            entry_valid [2];
+  int            write_entry;
+  int            read_entry;
+  int            word;
+
+  // last flit of the slice under deskew
+  int            pop_round;
+  int            pop_length;
+  int            pop_count;
+
+  longint        core_edge;
+  real           last_edge;
+
+  function automatic void restart_estimate();
+    estimating = 1'b1;
+    next_flit = position;
+    written_lanes.delete();
+    written_at.delete();
+    arrivals.delete();
+    stage_valid = 1'b0;
+    slice_open = 1'b0;
+    payload_left = 0;
+    slice_end = 1'b0;
+    dispatch = 0;
+    current_engine = 0;
+    for (int e = 0; e < ENGINES; e++) begin
+      engine_busy[e] = 1'b0;
+      engine_shown[e] = 1'b0;
+      engine_picked[e] = 1'b0;
+      engine_ran[e] = 1'b0;
+    end
+    queue_head = 0;
+    entry_valid[0] = 1'b0;
+    entry_valid[1] = 1'b0;
+    write_entry = 0;
+    read_entry = 0;
+    word = 0;
+    pop_length = -1;
+  endfunction
+
+  // flit of a sparse or run-length slice that engine step s needs
+  function automatic int step_flit(int encoding, int s);
+    if (encoding == ENC_SPARSE)
+      return (SPARSE_STEP * s + SPARSE_STEP - 1) / SPARSE_FLIT;
+    return (RUNS_STEP * s + RUNS_STEP - 1) / RUNS_FLIT;
+  endfunction
+
+  // One core cycle of deskew, the parser, the engines and the write queue,
+  // from the state at its start. The bank is assumed to take every write.
+  function automatic void estimate_cycle(longint now, real cycle_start);
+    bit stall;
+    bit pop;
+    bit header_fire;
+    bit payload_fire;
+    bit payload_end;
+    bit take;
+    bit send;
+    bit bypass;
+    bit step_go [ENGINES];
+    bit ready [ENGINES];
+    bit next_stage_valid;
+    flit_t next_stage;
+
+    stall = stage_valid && stage.header && engine_busy[dispatch];
+    pop = arrivals.size() > 0 && arrivals[0].first_edge >= 0 && now >= arrivals[0].first_edge + POP_EDGES
+          && !stall;
+    header_fire  = stage_valid && stage.header && !stall;
+    payload_fire = stage_valid && !stage.header && slice_open;
+    payload_end  = payload_fire && payload_left == 1;
+
+    for (int e = 0; e < ENGINES; e++) begin
+      step_go[e] = engine_busy[e] && engine_left[e] != 0
+                   && (engine_flits[e] > step_flit(engine_encoding[e], engine_step[e])
+                       || engine_flits[e] == engine_length[e]);
+      ready[e] = engine_busy[e] && engine_passed[e] && engine_left[e] == 0 && !engine_shown[e]
+                 && !engine_picked[e] && !engine_ran[e];
+    end
+    take   = ready[queue_head] && !entry_valid[write_entry];
+    send   = entry_valid[read_entry];
+    bypass = take && !entry_valid[read_entry];
+
+    // deskew pop, and the pop of each slice's last flit
+    next_stage_valid = 1'b0;
+    if (pop) begin
+      next_stage = arrivals.pop_front();
+      next_stage_valid = !next_stage.marker;
+      if (next_stage.header) begin
+        pop_round  = next_stage.round;
+        pop_length = next_stage.length;
+        pop_count  = 0;
+      end else if (!next_stage.marker)
+        pop_count++;
+      if (!next_stage.marker && pop_count == pop_length)
+        model.slice_popped(pop_round, cycle_start);
+    end
+
+    // engines
+    for (int e = 0; e < ENGINES; e++) begin
+      if (header_fire && e == dispatch) begin
+        engine_busy[e]     = 1'b1;
+        engine_passed[e]   = 1'b0;
+        engine_encoding[e] = stage.encoding;
+        engine_left[e]     = (stage.encoding == ENC_RAW) ? 0 : stage.count;
+        engine_step[e]     = 0;
+        engine_flits[e]    = 0;
+        engine_length[e]   = stage.length;
+        engine_shown[e]    = 1'b0;
+        engine_picked[e]   = 1'b0;
+        engine_ran[e]      = 1'b0;
+      end else begin
+        if (payload_fire && e == current_engine)
+          engine_flits[e]++;
+        if (slice_end && e == current_engine)
+          engine_passed[e] = 1'b1;
+        engine_ran[e]    = engine_picked[e];
+        engine_shown[e]  = step_go[e] && engine_encoding[e] == ENC_SPARSE;
+        engine_picked[e] = step_go[e] && engine_encoding[e] == ENC_RUNS;
+        if (step_go[e]) begin
+          engine_step[e]++;
+          engine_left[e] -= (engine_encoding[e] == ENC_SPARSE) ? SPARSE_STEP : RUNS_STEP;
+          if (engine_left[e] < 0)
+            engine_left[e] = 0;
+        end
+        if (take && e == queue_head)
+          engine_busy[e] = 1'b0;
       end
     end
+
+    // framing
+    slice_end = payload_end || (header_fire && stage.length == 0);
+    if (header_fire) begin
+      current_engine = dispatch;
+      dispatch = (dispatch + 1) % ENGINES;
+      slice_open = stage.length != 0;
+      payload_left = stage.length;
+    end
+    if (payload_fire) begin
+      payload_left--;
+      if (payload_left == 0)
+        slice_open = 1'b0;
+    end
+    if (!stall) begin
+      stage_valid = next_stage_valid;
+      if (next_stage_valid)
+        stage = next_stage;
+    end
+
+    // write queue
+    if (send && word == 3) begin
+      entry_valid[read_entry] = 1'b0;
+      read_entry = 1 - read_entry;
+    end
+    if (send || bypass)
+      word = (word + 1) % 4;
+    if (take) begin
+      entry_valid[write_entry] = 1'b1;
+      write_entry = 1 - write_entry;
+      queue_head = (queue_head + 1) % ENGINES;
+    end
+  endfunction
+
+  initial begin
+    estimating = 1'b0;
+    core_edge = 0;
+    last_edge = 0.0;
+  end
+
+  // The cycle that ends at this edge is estimated once the flits written
+  // before the edge have it as their first edge
+  always @(posedge core_clk) begin
+    if (model != null && model.estimating && !estimating)
+      restart_estimate();
+    else if (model != null && !model.estimating)
+      estimating = 1'b0;
+    if (estimating) begin
+      foreach (arrivals[i])
+        if (arrivals[i].first_edge < 0 && arrivals[i].written < $realtime)
+          arrivals[i].first_edge = core_edge;
+      estimate_cycle(core_edge - 1, last_edge);
+    end
+    core_edge++;
+    last_edge = $realtime;
   end
 
   // ---------------------------------------------------------------------------
diff -ruN a/tb/stf_ref_model.sv b/tb/stf_ref_model.sv
--- a/tb/stf_ref_model.sv	2026-12-24 02:19:34.571198523 +0000
+++ b/tb/stf_ref_model.sv	2026-12-24 03:13:48.269813104 +0000
@@ -347,8 +347,8 @@
     int           rounds_timed_out;
     logic [17:0]  irq_expected;
     logic [17:0]  irq_maybe;
-    real          round_taken[int];               // last word of the round at the lane pins
-    real          round_lane_period[int];
+    bit           estimating;                     // boards place the deskew pops
+    real          round_popped[int];              // estimated pop of the round's last flit
 
     function new();
       base = 0;
@@ -381,8 +381,7 @@
       base = 0;
       egress_round = 0;
       expect_map.delete();
-      round_taken.delete();
-      round_lane_period.delete();
+      round_popped.delete();
       rounds_released = 0;
       rounds_timed_out = 0;
       irq_expected = '0;
@@ -569,15 +568,15 @@
       end
     endfunction
 
-    function void slice_sent(slice_item item, real take_time, real lane_period);
+    function void slice_sent(slice_item item, real take_time);
       item.sent = 1'b1;
       item.take_time = take_time;
-      if (item.expected) begin
-        if (!round_taken.exists(item.round) || round_taken[item.round] < take_time) begin
-          round_taken[item.round] = take_time;
-          round_lane_period[item.round] = lane_period;
-        end
-      end
+    endfunction
+
+    // a round's last pop over the ports
+    function void slice_popped(int round, real pop_time);
+      if (!round_popped.exists(round) || round_popped[round] < pop_time)
+        round_popped[round] = pop_time;
     endfunction
 
     // ownership of one egress quarter; returns an error text or ""
diff -ruN a/tb/stf_tb.sv b/tb/stf_tb.sv
--- a/tb/stf_tb.sv	2026-12-24 02:19:34.571198523 +0000
+++ b/tb/stf_tb.sv	2026-12-24 04:15:12.148748292 +0000
@@ -11,8 +11,6 @@
   // Run settings
   // ---------------------------------------------------------------------------
 
-  localparam int    LANE_STAGES    = 2;         // lane input flop, buffer write
-  localparam int    CORE_STAGES    = 5;         // pointer synchronizer 3, Gray-to-binary, head
   localparam int    LATENCY_LIMIT  = 24;
   localparam int    ROUND_LIMIT    = 64;
   localparam real   WATCHDOG_NS    = 40000.0;
@@ -97,9 +95,11 @@
   logic [39:0]  scan_in;
   logic [39:0]  scan_out;
 
-  assign scan_clk  = 1'b0;
+  bit           scan_clocked;
+
+  assign scan_clk  = scan_clocked & cfg_clk;
   assign scan_en   = 1'b0;
-  assign test_mode = 1'b0;
+  assign test_mode = scan_clocked;
   assign scan_in   = '0;
 
   inversion_stf dut (
@@ -435,31 +435,22 @@
       expect_beat++;
   endtask
 
-  // Latency from the deskew pop of the round's last flit. The buffer write
-  // follows the lane pins by LANE_STAGES lane cycles at the port's own rate,
-  // the first core edge after it takes the write pointer, and the pop falls
-  // in the cycle that begins at the last of CORE_STAGES core edges.
-  int ingress_low;
-  int ingress_high;
+  // Latency from the boards' estimate of the deskew pop of the round's last
+  // flit, in core edges
+  int latency_round;
 
   function automatic void note_latency(int round, real launch);
-    real written;
-    int  launch_edge;
-    int  pop_edge;
-    int  take_edge;
-    if (!model.round_taken.exists(round))
+    int launch_edge;
+    int pop_edge;
+    if (!model.round_popped.exists(round))
       return;
-    written     = model.round_taken[round] + LANE_STAGES * model.round_lane_period[round];
     launch_edge = int'($floor((launch - core_start) / period_ns + 0.5));
-    pop_edge    = int'($floor((written - core_start) / period_ns)) + CORE_STAGES;
-    take_edge   = int'($ceil((model.round_taken[round] - core_start) / period_ns));
-    if (latency_rounds == 0 || pop_edge - take_edge < ingress_low)
-      ingress_low = pop_edge - take_edge;
-    if (latency_rounds == 0 || pop_edge - take_edge > ingress_high)
-      ingress_high = pop_edge - take_edge;
+    pop_edge    = int'($floor((model.round_popped[round] - core_start) / period_ns + 0.5));
     latency_rounds++;
-    if (launch_edge - pop_edge > worst_latency)
+    if (launch_edge - pop_edge > worst_latency) begin
       worst_latency = launch_edge - pop_edge;
+      latency_round = round;
+    end
   endfunction
 
   task automatic monitor_credits();
@@ -997,6 +988,7 @@
 
   task automatic run_paced();
     localparam int ROUNDS = 12;
+    model.estimating = 1'b1;
     start_ports(0);
     measure_latency = 1'b1;
     for (int r = 0; r < ROUNDS; r++) begin
@@ -1008,8 +1000,8 @@
       core_cycles(32 + 8);
     end
     measure_latency = 1'b0;
-    $display("ingress allowance %0d to %0d core cycles from the lane pins to the deskew pop", ingress_low,
-             ingress_high);
+    model.estimating = 1'b0;
+    $display("worst release latency in round %0d", latency_round);
     $display("FIGURE release_latency %0d", worst_latency);
     if (latency_rounds != ROUNDS)
       fail($sformatf("latency taken over %0d rounds, expected %0d", latency_rounds, ROUNDS));
@@ -1963,6 +1955,51 @@
     wait_released(2, 6000);
     wait_feed_released(8000);
     settle_and_check();
+    scan_clock_reset();
+  endtask
+
+  // With test_mode at 1 and scan_en at 0 every register takes its functional
+  // input on scan_clk, which follows cfg_clk here so that the register
+  // master keeps its timing. All resets together then unlock every lane, and
+  // no lane can relock within 256 scan_clk cycles. The mode changes while
+  // core_clk and cfg_clk are low, which gives their roots no extra edge.
+  task automatic scan_clock_reset();
+    localparam int SCAN_RESET_CYCLES = 32;
+
+    do
+      @(negedge core_clk);
+    while (cfg_clk !== 1'b0);
+    scan_clocked = 1'b1;
+    for (int p = 0; p < 4; p++) begin
+      model.drop_request[p] = 1'b1;
+      model.drop_plan(p);
+    end
+    core_rst_n = 1'b0;
+    cfg_rst_n = 1'b0;
+    rx_rst_n = '0;
+    repeat (SCAN_RESET_CYCLES) @(negedge scan_clk);
+    model.core_reset();
+    core_rst_n = 1'b1;
+    cfg_rst_n = 1'b1;
+    rx_rst_n = '1;
+    expect_register(REG_ID, BLOCK_ID);
+    expect_register(REG_LANE_LOCK, 0);
+    expect_register(REG_PORT_STATE, 0);
+    $display("reset under scan_clk: every lane unlocked");
+
+    do
+      @(negedge core_clk);
+    while (cfg_clk !== 1'b0);
+    scan_clocked = 1'b0;
+    expect_beat = 0;
+    round_error = 1'b0;
+    ticks = 0;
+    rounds_out = 0;
+    start_ports(0);
+    for (int p = 0; p < 4; p++)
+      plan_rounds(p, 0, 2, 1);
+    wait_released(2, 4000);
+    settle_and_check();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -2229,6 +2266,87 @@
     if (irq !== 1'b0)
       fail("irq high after its bit was cleared");
     expect_register(REG_IRQ_STATUS, 0, 32'h0000_0100);
+    fill_below_full();
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Lane buffer filled below its full mark
+  // ---------------------------------------------------------------------------
+
+  // Board 0 breaks its skew and credit rules: lanes 1 to 3 fall HOLD_WORDS
+  // words behind at the start of a burst of twelve five-flit slices, the
+  // last of them sent without a credit. Deskew waits for lanes 1 to 3, and
+  // the buffer of lane 0 takes the whole burst, 60 words, which is below
+  // its 64 entries. No word may be dropped, so the port must stay UP and
+  // every slice must arrive. Lane 0 is first reset and relocked at a known
+  // marker, and the burst starts once it has stored 8 to 13 words modulo 16,
+  // so that bit 3 of its read pointer is 1 while the buffer fills.
+  localparam int HOLD_WORDS = 96;
+
+  function automatic slice_item five_flit_slice(int round, int slice);
+    slice_item item = new(0, round, slice);
+    case (rnd(3))
+      0:       item.make_raw();
+      1:       item.make_sparse(43 + rnd(14));
+      default: item.make_runs(25 + rnd(8));
+    endcase
+    return item;
+  endfunction
+
+  task automatic fill_below_full();
+    longint      marker;
+    int          round;
+    int          stored;
+    logic [31:0] state;
+
+    // relock of lane 0 at the second marker after its reset
+    lose_port(0);
+    while (model.board_position[0] % MARKER_SPACING < 64 || model.board_position[0] % MARKER_SPACING > 128)
+      @(posedge core_clk);
+    marker = (model.board_position[0] / MARKER_SPACING + 2) * MARKER_SPACING;
+    g_board[0].u_board.count_from = marker;
+    g_board[0].u_board.stored_count = 0;
+    lane_reset_cycles[0] = 8;
+    rx_rst_n[0] = 1'b0;
+    wait (rx_rst_n[0] === 1'b1);
+    wait_port_down(0);
+    wait_aligned(4'b0001);
+    clear_irq();
+    init_port(0, model.base);
+    while (g_board[0].u_board.stored_count % 16 < 8 || g_board[0].u_board.stored_count % 16 > 13
+           || g_board[0].u_board.credits < INGRESS_CREDITS)
+      @(posedge core_clk);
+
+    // burst of rounds base and base + 1, lanes 1 to 3 held at its first word
+    round = model.base;
+    stored = g_board[0].u_board.stored_count;
+    g_board[0].u_board.credit_debt = 1;
+    g_board[0].u_board.hold_length = HOLD_WORDS;
+    g_board[0].u_board.hold_lanes = 4'b1110;
+    for (int slice = 0; slice < 16; slice++)
+      if (slice < 12)
+        model.plan_slice(five_flit_slice(round + slice / 8, slice % 8), FATE_WRITE);
+      else
+        model.plan_slice(planned(0, round + 1, slice % 8, 1), FATE_WRITE);
+    for (int p = 1; p < 4; p++)
+      plan_rounds(p, round, 2, 1);
+    for (int i = 0; i < 2000 && model.plan[0].size() > 0; i++)
+      @(posedge core_clk);
+    axi_read(REG_PORT_STATE, state);
+    if (state[0] !== 1'b1)
+      fail($sformatf("port 0 not UP after lane 0 stored 60 words while lanes 1 to 3 were held: %04h",
+                     state[15:0]));
+    wait_released(model.rounds_released + 2, 4000);
+    settle_and_check();
+    $display("burst after %0d words stored on lane 0 of port 0: port UP, every slice written", stored);
+
+    // lane 0 falls back by the same count, which restores the skew
+    g_board[0].u_board.hold_at(model.board_position[0], 4'b0001, HOLD_WORDS);
+    core_cycles(2 * HOLD_WORDS);
+    for (int p = 0; p < 4; p++)
+      plan_rounds(p, round + 2, 1, 1);
+    wait_released(model.rounds_released + 1, 3000);
+    settle_and_check();
   endtask
 
   // ---------------------------------------------------------------------------
