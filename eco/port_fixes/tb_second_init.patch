Testbench: a second PORT_INIT of an UP port inside the hold of the first, with a board that counts only once told, in reinit

diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -81,7 +81,8 @@
 its ``credit_return`` pulse. The specification allows turnarounds up to 48 core cycles at the full round
 rate, so the boards are well inside it. Unless a run says otherwise, the offset of each port is drawn from
 -300 to +300 ppm. A run can make a board leave one cycle with ``lane_valid`` low on all four lanes at the same
-stream word, after which that word follows, so that the markers stay 256 valid words apart. For the buffer
+stream word, after which that word follows, so that the markers stay 256 valid words apart. A restarted
+board can be made to ignore its pulses until software tells it to count. For the buffer
 fill case of ``registers`` a board can also break two of its rules on request. It holds chosen lanes back by a
 number of empty cycles at the first word of its next slice, which adds that many words of skew, and it sends a
 given number of slices without a credit, which later credits pay back.
@@ -170,12 +171,19 @@
                 TIMEOUT at 2048, and b must wait for the board's resent slices and carry them. PORT_INIT of
                 port 3 with S = b + 2 is judged one cycle ahead of the decision of a later round b. Its
                 slices of b may stay, or b leaves by the timeout with quarter 3 missing and is counted in
-                TIMEOUT_COUNT. Last, with the timer off and the other boards silent, board 0 sends short
+                TIMEOUT_COUNT. Next, with the timer off and the other boards silent, board 0 sends short
                 slices on a turnaround of 4 cycles, so that its partition presents a word in nearly every
                 cycle. PORT_INIT with S = base is written until its command cycle has fallen in each of the
                 four cycles that follow a credit pulse, at most 12 times. The port stays UP, and its board,
                 back on a turnaround of 20 cycles, may receive no more than 11 credits before it sends.
-                Each of these PORT_INIT writes lowers ``ctrl_enable`` between two words of a slice.
+                Each of these PORT_INIT writes lowers ``ctrl_enable`` between two words of a slice. Last,
+                every port sends again with TIMEOUT at 2048, and board 0 stops, so that base waits for it.
+                PORT_INIT with S = base is written, the board is restarted, and a second PORT_INIT with the
+                same S is judged 50 cycles after the first, inside its hold, and 110 cycles after it in a
+                second trial. The board counts no pulse from its first restart until software has read
+                ``init_reject`` clear and tells it to, 120 cycles after the second command. No credit may
+                pulse until 128 cycles after that command. The board must then receive its 11 credits and
+                resend base, and two rounds must pass.
 resets          cfg_rst_n at 4 cfg cycles in cycles 0 to 3 after an AXI write's data handshake, two lane resets
                 of 8 rx cycles with re-initialization, core_rst_n at 16 core cycles in cycles 0 to 3 after a
                 write, and all resets together at their minimum lengths. Each is followed by an access in the
diff -ruN a/tb/stf_tb.sv b/tb/stf_tb.sv
--- a/tb/stf_tb.sv
+++ b/tb/stf_tb.sv
@@ -226,6 +226,7 @@
   // ---------------------------------------------------------------------------
 
   logic              counting;
+  logic [3:0]        board_counting;     // a restarted board waits for software
   logic [3:0][3:0]   board_clk;
   logic [3:0][3:0]   board_valid;
   logic [3:0][3:0]   board_ctrl;
@@ -235,7 +236,7 @@
     board_model #(.PORT(p)) u_board (
       .core_clk     (core_clk),
       .credit_pulse (credit_return[p]),
-      .counting     (counting),
+      .counting     (counting && board_counting[p]),
       .rx_clk       (board_clk[p]),
       .lane_valid   (board_valid[p]),
       .lane_ctrl    (board_ctrl[p]),
@@ -365,6 +366,7 @@
     latency_rounds = 0;
     measure_latency = 1'b0;
     counting = 1'b0;
+    board_counting = '1;
     for (int p = 0; p < 4; p++)
       first_credit[p] = -1;
   end
@@ -1814,6 +1816,7 @@
     wait_feed_released(8000);
     settle_and_check();
     busy_port_init();
+    second_init_in_hold();
   endtask
 
   // ---------------------------------------------------------------------------
@@ -3210,6 +3213,113 @@
     axi_write(REG_TIMEOUT, 300);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Second PORT_INIT inside the hold, run reinit
+  // ---------------------------------------------------------------------------
+
+  localparam int HOLD_PORT       = 0;
+  localparam int HOLD_CYCLES     = 128;
+  localparam int TELL_DELAY      = 120;
+  localparam int SECOND_GAPS [2] = '{50, 110};
+
+  // Board 0 stops, and base waits for it with TIMEOUT at 2048. PORT_INIT
+  // with S = base is written, the board is restarted, and a second
+  // PORT_INIT with S = base is judged `gap` cycles after the first, inside
+  // its hold. From its first restart the board counts no pulse until
+  // software has read init_reject clear and tells it to, 120 cycles after
+  // the second command. No credit may pulse until 128 cycles after that
+  // command, and the board must then receive its 11 credits and resend base.
+  task automatic second_init_trial(int gap);
+    int          start;
+    int          delay;
+    int          missed;
+    longint      write_at;
+    longint      first_command;
+    longint      second_command;
+    logic [31:0] value;
+
+    quiet_board(HOLD_PORT);
+    for (int i = 0; i < 2000 && cycle - tick_cycle < 150; i++)
+      @(posedge core_clk);
+    if (cycle - tick_cycle < 150)
+      fail($sformatf("rounds still released 2000 cycles after board %0d stopped", HOLD_PORT));
+    start = model.base;
+    axi_write(REG_IRQ_STATUS, 32'h1 << IRQ_INIT_REJECT);
+    model.irq_expected[IRQ_INIT_REJECT] = 1'b0;
+
+    // first PORT_INIT
+    board_counting[HOLD_PORT] = 1'b0;
+    @(negedge cfg_clk);
+    write_at = cycle + 2;
+    void'(model.port_init(HOLD_PORT, start));
+    axi_write(REG_PORT_INIT, {14'h0, 2'(HOLD_PORT), start[15:0]});
+    first_command = response_cycle + longint'(COMMAND_DELAY);
+    delay = int'(first_command - write_at);
+    while (cycle < first_command + 2)
+      @(posedge core_clk);
+    first_credit[HOLD_PORT] = -1;
+
+    // board restarted again, second PORT_INIT inside the hold
+    model.drop_request[HOLD_PORT] = 1'b1;
+    for (int i = 0; i < 400 && model.drop_request[HOLD_PORT]; i++)
+      @(posedge core_clk);
+    while (cycle + 2 + delay < first_command + gap)
+      @(negedge cfg_clk);
+    axi_write(REG_PORT_INIT, {14'h0, 2'(HOLD_PORT), start[15:0]});
+    second_command = response_cycle + longint'(COMMAND_DELAY);
+    if (second_command - first_command != gap)
+      fail($sformatf("second PORT_INIT of port %0d judged %0d cycles after the first, expected %0d", HOLD_PORT,
+                     second_command - first_command, gap));
+    while (cycle < second_command + 2)
+      @(posedge core_clk);
+    void'(model.port_init(HOLD_PORT, start));
+
+    // software reads init_reject clear and tells the board to count
+    axi_read(REG_IRQ_STATUS, value);
+    if (value[IRQ_INIT_REJECT] !== 1'b0)
+      fail($sformatf("PORT_INIT of UP port %0d with S = base = %04h set init_reject", HOLD_PORT, start));
+    resume_board(HOLD_PORT, start);
+    while (cycle < second_command + TELL_DELAY)
+      @(posedge core_clk);
+    @(negedge core_clk);
+    missed = model.credits[HOLD_PORT];
+    board_counting[HOLD_PORT] = 1'b1;
+
+    while (cycle < second_command + HOLD_CYCLES + 4)
+      @(posedge core_clk);
+    if (first_credit[HOLD_PORT] >= 0 && first_credit[HOLD_PORT] < second_command + HOLD_CYCLES)
+      fail($sformatf("credit to port %0d %0d cycles after a second PORT_INIT judged %0d cycles after the first, at least %0d expected, and %0d pulses came before board %0d was told to count",
+                     HOLD_PORT, first_credit[HOLD_PORT] - second_command, gap, HOLD_CYCLES, missed, HOLD_PORT));
+
+    for (int i = 0; i < CREDIT_LIMIT && model.credits[HOLD_PORT] - missed < INGRESS_CREDITS; i++)
+      @(posedge core_clk);
+    if (model.credits[HOLD_PORT] - missed < INGRESS_CREDITS)
+      fail($sformatf("board %0d, told to count %0d cycles after a second PORT_INIT, received %0d of %0d credits, and %0d pulsed before it: port %0d is UP without credits",
+                     HOLD_PORT, TELL_DELAY, model.credits[HOLD_PORT] - missed, INGRESS_CREDITS, missed, HOLD_PORT));
+    for (int i = 0; i < 3000 && ((model.egress_round - start - 2) & 'hFFFF) >= 32768; i++)
+      @(posedge core_clk);
+    if (((model.egress_round - start - 2) & 'hFFFF) >= 32768)
+      fail($sformatf("rounds %04h and %04h did not leave after board %0d had its credits", start,
+                     (start + 1) & 'hFFFF, HOLD_PORT));
+    $display("second PORT_INIT of port %0d judged %0d cycles after the first: first credit %0d cycles after it, %0d pulses before the board counted",
+             HOLD_PORT, gap, first_credit[HOLD_PORT] - second_command, missed);
+  endtask
+
+  // Every port sends from base, and board 0 is re-initialized twice in
+  // each trial while the others go on
+  task automatic second_init_in_hold();
+    feed_round = model.base;
+    for (int p = 0; p < 4; p++)
+      feeding[p] = 1'b1;
+    axi_write(REG_TIMEOUT, LONG_TIMEOUT);
+    wait_released(model.rounds_released + 2, 2000);
+    foreach (SECOND_GAPS[i])
+      second_init_trial(SECOND_GAPS[i]);
+    axi_write(REG_TIMEOUT, 300);
+    wait_feed_released(8000);
+    settle_and_check(200);
+  endtask
+
   task automatic run_test();
     case (test_name)
       "workload":                 run_workload();
