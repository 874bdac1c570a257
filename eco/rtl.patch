--- a/rtl/ddce_sequencer.sv
+++ b/rtl/ddce_sequencer.sv
@@ -107,15 +107,14 @@
   assign incomplete_drop   = incomplete != 2'b00;
   assign incomplete_parity = incomplete[0] ? capture_parity[0] : capture_parity[1];
 
-  // A bank set dropped as incomplete in this cycle can be taken again at once.
-  assign overrun = opening & bank_busy[next_parity] & ~(incomplete_drop & (incomplete_parity == next_parity));
-  assign accept  = opening & ~overrun;
-
   // ==================================================================
-  // Capture control
+  // Bank set of an opening
   // ==================================================================
 
   logic [1:0] dropping;
+  logic [1:0] held;
+  logic       take_other;
+  logic       take_parity;
 
   always_comb begin
     for (int p = 0; p < 2; p++) begin
@@ -123,6 +122,20 @@
     end
   end
 
+  // A bank set freed in this cycle, by the pair that this tuser closes or by
+  // a frame dropped as incomplete, can be taken again at once. The next
+  // parity goes first, and the other one is taken only if the next is held.
+  assign held        = bank_busy & ~dropping;
+  assign take_other  = held[next_parity] & ~held[~next_parity];
+  assign take_parity = next_parity ^ take_other;
+
+  assign overrun = opening & held[0] & held[1];
+  assign accept  = opening & ~overrun;
+
+  // ==================================================================
+  // Capture control
+  // ==================================================================
+
   always_comb begin
     for (int a = 0; a < 2; a++) begin
       open[a] = (accept & event_taken[a]) | (partner & ~pair_drop & (pair_antenna != a[0]));
@@ -131,7 +144,7 @@
     end
   end
 
-  assign open_parity       = opening ? next_parity : pair_parity;
+  assign open_parity       = opening ? take_parity : pair_parity;
   assign open_window_start = opening ? window_start_clamped : set_window_start[pair_parity];
 
   always_ff @(posedge clk) begin
@@ -144,7 +157,7 @@
       if (opening) begin
         pair_pending <= event_taken != 2'b11;
         pair_antenna <= event_taken[1];
-        pair_parity  <= next_parity;
+        pair_parity  <= take_parity;
         pair_drop    <= overrun;
         pair_elapsed <= 5'd1;
       end else if (partner | timeout) begin
@@ -156,7 +169,7 @@
       // A misaligned pair gives its bank set back, so the next pair takes
       // that parity again instead of running into the frame in process.
       if (accept) begin
-        next_parity <= ~next_parity;
+        next_parity <= ~take_parity;
       end else if (timeout & ~pair_drop) begin
         next_parity <= pair_parity;
       end
@@ -184,9 +197,9 @@
 
   always_ff @(posedge clk) begin
     if (accept) begin
-      set_window_start[next_parity] <= window_start_clamped;
-      set_threshold[next_parity]    <= active_threshold;
-      set_pilot_scale[next_parity]  <= active_pilot_scale;
+      set_window_start[take_parity] <= window_start_clamped;
+      set_threshold[take_parity]    <= active_threshold;
+      set_pilot_scale[take_parity]  <= active_pilot_scale;
     end
   end
 
@@ -226,7 +239,7 @@
       window_complete[1] <= 2'b00;
     end else begin
       for (int p = 0; p < 2; p++) begin
-        if (accept & (next_parity == p[0])) begin
+        if (accept & (take_parity == p[0])) begin
           bank_busy[p]       <= 1'b1;
           window_complete[p] <= 2'b00;
         end else if (dropping[p] | ready[p]) begin
