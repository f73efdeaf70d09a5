Framing: a flit outside a slice is a framing event unless it follows a malformed header

--- a/rtl/flit_parser.sv
+++ b/rtl/flit_parser.sv
@@ -162,7 +162,7 @@
   logic                    header_only;
 
   logic                    slice_open;
-  logic                    slice_seen;
+  logic                    absorb;
   logic [2:0]              remaining;
   logic [2:0]              payload_count;
   logic                    slice_end;
@@ -183,11 +183,10 @@
   // for an engine, so that the truncated slice can release its own engine.
   assign truncate     = s1_valid && s1_header && slice_open;
 
-  // Flits past a slice's length belong to that slice until the next header.
-  // They are dropped without an event, since the slice has already left as
-  // a discard or a write. Only a flit ahead of the first header since the
-  // port came up is a framing event.
-  assign stray_fire   = fire && !s1_header && !slice_open && !slice_seen;
+  // A malformed header gives no length to trust, so the flits up to the
+  // next header go with its discarded slice. Any other flit outside a slice
+  // means that a header was lost, and is a framing event.
+  assign stray_fire   = fire && !s1_header && !slice_open && !absorb;
 
   assign payload_end  = payload_fire && (remaining == 3'd1);
   assign header_only  = header_fire && (s1_length == 3'd0);
@@ -195,7 +194,7 @@
   always_ff @(posedge clk) begin
     if (!reset_n || !enable) begin
       slice_open        <= 1'b0;
-      slice_seen        <= 1'b0;
+      absorb            <= 1'b0;
       remaining         <= '0;
       payload_count     <= '0;
       slice_end         <= 1'b0;
@@ -211,7 +210,7 @@
 
       if (header_fire) begin
         slice_open        <= (s1_length != 3'd0);
-        slice_seen        <= 1'b1;
+        absorb            <= !s1_format_ok;
         remaining         <= s1_length;
         payload_count     <= '0;
         current_format_ok <= s1_format_ok;
