Port re-initialization: the release of base waits out the command cycle of a PORT_INIT at base

--- a/rtl/round_barrier.sv
+++ b/rtl/round_barrier.sv
@@ -14,6 +14,7 @@
   input  logic             base_load,
   input  logic [15:0]      base_load_round,
   input  logic [3:0]       port_clear,
+  input  logic             release_hold,
 
   // presence sets, registered in the bank controllers in the cycle after
   // their SRAM inputs took word 3
@@ -86,7 +87,7 @@
   assign complete    = &(base_presence | base_incoming);
   assign any_present = |presence;
   assign expired     = timeout_enable && any_present && timer_reached;
-  assign release_now = !active && !base_load && (complete || expired);
+  assign release_now = !active && !base_load && !release_hold && (complete || expired);
 
   // ---------------------------------------------------------------------------
   // Stall timer
--- a/rtl/port_control.sv
+++ b/rtl/port_control.sv
@@ -18,6 +18,7 @@
   input  logic [15:0]     base_plus_one,
   input  logic            base_closed,
   input  logic            base_advance,
+  output logic            release_hold,
   output logic            base_load,
   output logic [15:0]     base_load_round,
   output logic [3:0]      port_flush,
@@ -157,8 +158,12 @@
   assign command_at_base = (command_distance == 16'd0);
   assign command_at_next = (command_distance == 16'd1);
 
-  // A start round equal to base is passed once base's release has started
+  // A start round equal to base is passed once base's release has started.
+  // The release of base waits out the command cycle, so that the command
+  // is never judged in the cycle of that release decision, before base
+  // is marked closed.
   assign command_accept  = command_valid && !command_behind && !(command_at_base && base_closed);
+  assign release_hold    = command_valid && command_at_base;
   assign command_start   = base_advance ? command_at_next : command_at_base;
 
   always_ff @(posedge clk) begin
--- a/rtl/inversion_stf.sv
+++ b/rtl/inversion_stf.sv
@@ -394,6 +394,7 @@
   logic [15:0]      base_plus_one;
   logic [12:0]      base_block_next;
   logic             base_closed;
+  logic             release_hold;
   logic             base_advance;
   logic [7:0]       slot_epoch;
   logic [7:0]       slot_closed;
@@ -626,6 +627,7 @@
     .base_load       (base_load),
     .base_load_round (base_load_round),
     .port_clear      (port_clear),
+    .release_hold    (release_hold),
     .presence_set    (presence_set),
     .presence_slot   (presence_slot),
     .presence_slice  (presence_slice),
@@ -701,6 +703,7 @@
     .base_plus_one      (base_plus_one),
     .base_closed        (base_closed),
     .base_advance       (base_advance),
+    .release_hold       (release_hold),
     .base_load          (base_load),
     .base_load_round    (base_load_round),
     .port_flush         (port_flush),
