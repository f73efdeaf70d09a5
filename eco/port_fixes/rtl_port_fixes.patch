Port re-initialization against the release decision and the credit counters, credits only while the
lanes are aligned, and zero write-stream fields while the partition is disabled or in reset

--- a/rtl/bank_controller.sv
+++ b/rtl/bank_controller.sv
@@ -459,7 +459,7 @@
       window_error    <= (window_total != 3'd0);
       duplicate_error <= duplicate_reject;
       slice_written   <= presence_set;
-      slice_left      <= 2'(in_valid && (in_word == 2'd3)) + 2'(in_discard);
+      slice_left      <= flush ? 2'd0 : 2'(in_valid && (in_word == 2'd3)) + 2'(in_discard);
     end
   end
 
--- a/rtl/port_control.sv
+++ b/rtl/port_control.sv
@@ -187,6 +187,7 @@
     logic                   reach;
     logic                   live;
     logic                   fault;
+    logic                   rehold;
     port_state_t            next_state;
 
     assign selected = command_accept && (command_port == 2'(port));
@@ -195,8 +196,16 @@
     // Status reflects the current session only three cycles after enable
     assign live     = ctrl_enable[port] && (&enable_history);
 
-    // A flit dropped outside a slice leaves the ingress count unknown
-    assign fault    = live && (down_q[port] || framing_q[port]);
+    // A flit dropped outside a slice leaves the ingress count unknown. The
+    // partition is enabled only while its lanes are aligned, so an alignment
+    // lost before its own status covers the session also takes the port down.
+    assign fault    = (live && (down_q[port] || framing_q[port]))
+                   || (ctrl_enable[port] && !aligned_q[port]);
+
+    // Every PORT_INIT of an UP port starts the hold again, also inside the
+    // hold of an earlier one, so that the new session's first credit comes
+    // no sooner than 128 cycles after its own command
+    assign rehold   = selected && (state[port] == UP);
 
     always_comb begin
       next_state = state[port];
@@ -227,15 +236,18 @@
     // Partition enable
     // -------------------------------------------------------------------------
 
+    // Credits follow the enable. It waits for the lanes to align, because a
+    // slice sent on a credit before then would be dropped without an event.
     always_ff @(posedge clk) begin
       if (!reset_n) begin
         ctrl_enable[port] <= 1'b0;
         quiet             <= '0;
         enable_history    <= '0;
       end else begin
-        ctrl_enable[port] <= (next_state == UP) && !selected && (ctrl_enable[port] || (quiet == '0));
+        ctrl_enable[port] <= (next_state == UP) && !selected && aligned_q[port]
+                             && (ctrl_enable[port] || (quiet == '0));
         enable_history    <= {enable_history[1:0], ctrl_enable[port]};
-        if (ctrl_enable[port]) begin
+        if (ctrl_enable[port] || rehold) begin
           quiet <= QUIET_START;
         end else if (quiet != '0) begin
           quiet <= quiet - 1'b1;
--- a/rtl/round_barrier.sv
+++ b/rtl/round_barrier.sv
@@ -64,6 +64,7 @@
   logic             any_present;
   logic             expired;
   logic             release_now;
+  logic             clear_pending;
 
   logic [7:0]  base_slot;
   logic [31:0] base_presence;
@@ -84,10 +85,14 @@
 
   // One cycle: the AND of the base slot's 32 bits and the registered timer
   // compare. The base slot's bits are kept in a register of their own.
-  assign complete    = &(base_presence | base_incoming);
-  assign any_present = |presence;
-  assign expired     = timeout_enable && any_present && timer_reached;
-  assign release_now = !active && !base_load && !release_hold && (complete || expired);
+  // While a PORT_INIT's clear is applied, base_presence still holds the bits
+  // that it removes, so the round is not taken as complete in that cycle. A
+  // timed-out round may leave then, and reads the cleared bits.
+  assign clear_pending = |port_clear;
+  assign complete      = &(base_presence | base_incoming) && !clear_pending;
+  assign any_present   = |presence;
+  assign expired       = timeout_enable && any_present && timer_reached;
+  assign release_now   = !active && !base_load && !release_hold && (complete || expired);
 
   // ---------------------------------------------------------------------------
   // Stall timer
--- a/rtl/write_queue.sv
+++ b/rtl/write_queue.sv
@@ -139,14 +139,16 @@
     end
   end
 
-  // Idle outputs are held at zero, so that nothing undefined leaves the block
+  // Idle outputs are held at zero, so that nothing undefined leaves the block.
+  // A send in the cycle in which enable falls or the reset begins is not
+  // presented.
   always_ff @(posedge clk) begin
-    if (bypass) begin
+    if (bypass && enable && reset_n) begin
       wr_round <= head_round;
       wr_slice <= head_slice;
       wr_word  <= 2'd0;
       wr_data  <= head_bitmap[127:0];
-    end else if (send) begin
+    end else if (send && enable && reset_n) begin
       wr_round <= entry_round[read_pointer];
       wr_slice <= entry_slice[read_pointer];
       wr_word  <= word;
