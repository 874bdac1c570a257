--- a/tests/unit/control/tb_sequencer.sv
+++ b/tests/unit/control/tb_sequencer.sv
@@ -137,6 +137,10 @@
   int          engine_hold;
   logic        engine_holding;
 
+  int          window_done_at [0:1];
+  int          frame_count_at;
+  logic [7:0]  frame_count_seen;
+
   initial begin
     open_total       = 0;
     start_total      = 0;
@@ -146,6 +150,9 @@
     pipe_en          = 1'b1;
     edge_enabled     = 1'b0;
     cycle            = 0;
+    window_done_at   = '{-1, -1};
+    frame_count_at   = -1;
+    frame_count_seen = 8'd0;
   end
 
   // The engine model and its pulse move only on enabled edges, like the
@@ -161,6 +168,16 @@
       open_total++;
     end
 
+    for (int a = 0; a < 2; a++) begin
+      if (window_done[a]) begin
+        window_done_at[a] = cycle;
+      end
+    end
+    if (!reset && frame_count != frame_count_seen) begin
+      frame_count_seen = frame_count;
+      frame_count_at   = cycle;
+    end
+
     if (!reset & edge_enabled) begin
       frame_reads_done = 1'b0;
       if (engine_start) begin
@@ -200,6 +217,17 @@
     tuser[a]  = 1'b0;
   endtask
 
+  // Jobs of one antenna, with starts counted from the call. Each job must
+  // end before the next one starts.
+  task automatic send_jobs(input int a, input int starts [$], input int lengths [$]);
+    int now;
+    now = 0;
+    foreach (starts[i]) begin
+      send(a, starts[i] - now, lengths[i]);
+      now = starts[i] + lengths[i] + 1;
+    end
+  endtask
+
   // Positive skew sends antenna 1 late, negative antenna 0.
   task automatic send_pair(input int skew, input int length0, input int length1);
     fork
@@ -315,6 +343,53 @@
     check_counters(name);
   endtask
 
+  // Every capture opened by the jobs takes the bank set that the engine does
+  // not hold, and the last jobs make one whole frame with the constants
+  // given.
+  task automatic retake(input string name, input int starts0 [$], input int lengths0 [$],
+                        input int starts1 [$], input int lengths1 [$], input int openings,
+                        input logic [6:0] window_start, input logic [7:0] threshold,
+                        input logic [4:0] pilot_scale);
+    int first;
+    int seen;
+    first = open_total;
+    seen  = 0;
+    expect_start(expected_parity, threshold, pilot_scale);
+    fork
+      send_jobs(0, starts0, lengths0);
+      send_jobs(1, starts1, lengths1);
+    join
+    repeat (40) @(negedge clk);
+    expected_frames++;
+
+    for (int i = first; i < open_total; i++) begin
+      seen += int'(open_bits[i][0]) + int'(open_bits[i][1]);
+      if (open_par[i] != expected_parity) begin
+        $display("ERROR %s: opening %b at cycle %0d parity %0d, expected %0d", name, open_bits[i],
+                 open_at[i], open_par[i], expected_parity);
+        errors++;
+      end
+    end
+    if (seen != openings) begin
+      $display("ERROR %s: %0d antenna openings, expected %0d", name, seen, openings);
+      errors++;
+    end
+    if (u_capture_0.frame_window_start != window_start || u_capture_1.frame_window_start != window_start) begin
+      $display("ERROR %s: capture window starts %0d %0d, expected %0d", name,
+               u_capture_0.frame_window_start, u_capture_1.frame_window_start, window_start);
+      errors++;
+    end
+    check_counters(name);
+    expected_parity = ~expected_parity;
+  endtask
+
+  // Engine moves to the queued frame
+  task automatic hand_over();
+    release_enabled = 1'b1;
+    wait (start_total == expected_starts);
+    release_enabled = 1'b0;
+  endtask
+
   // ==================================================================
   // Sequence
   // ==================================================================
@@ -428,6 +503,83 @@
     paired_frame("after overrun", 0, 7'd22);
     repeat (8000) @(negedge clk);
 
+    // Freed bank set taken again while the engine holds the other one. A
+    // copy between the first tuser and the restart applies to the new pair,
+    // and one before the partner's tuser does not.
+    release_enabled = 1'b0;
+    set_constants(7'd23, 8'hA0, 5'd10);
+    paired_frame("engine held", 0, 7'd23);
+    expected_misalign++;
+    fork
+      retake("restart in window", '{0, 8}, '{4, SAMPLES}, '{11}, '{SAMPLES}, 3, 7'd24, 8'hA1, 5'd11);
+      begin
+        repeat (4) @(negedge clk);
+        set_constants(7'd24, 8'hA1, 5'd11);
+        repeat (8) @(negedge clk);
+        set_constants(7'd25, 8'hA2, 5'd12);
+      end
+    join
+
+    // A pair dropped as an overrun frees nothing when it is closed.
+    first = open_total;
+    fork
+      send_jobs(0, '{0, 8}, '{4, 4});
+      send_jobs(1, '{11}, '{4});
+    join
+    repeat (40) @(negedge clk);
+    expected_overrun += 8'd2;
+    expected_misalign++;
+    if (open_total != first) begin
+      $display("ERROR closed overrun: a frame was opened");
+      errors++;
+    end
+    check_counters("closed overrun");
+    hand_over();
+
+    expected_misalign++;
+    retake("restart with antenna 1", '{0, 8}, '{4, SAMPLES}, '{8}, '{SAMPLES}, 3, 7'd25, 8'hA2, 5'd12);
+    hand_over();
+
+    expected_misalign += 8'd2;
+    retake("second close", '{0, 6, 12}, '{4, 4, SAMPLES}, '{14}, '{SAMPLES}, 4, 7'd25, 8'hA2, 5'd12);
+    hand_over();
+
+    expected_incomplete++;
+    set_constants(7'd0, 8'hA3, 5'd13);
+    retake("restart after partner", '{0, 300}, '{250, SAMPLES}, '{4, 304}, '{250, SAMPLES}, 4,
+           7'd0, 8'hA3, 5'd13);
+    hand_over();
+
+    // Antenna 1's window of the dropped frame is complete, so the new frame
+    // is ready only when antenna 1's new window is.
+    expected_incomplete++;
+    retake("restart after a whole window", '{0, 8300}, '{5000, SAMPLES}, '{4, 8312}, '{SAMPLES, SAMPLES},
+           4, 7'd0, 8'hA3, 5'd13);
+    if (frame_count_at <= window_done_at[1]) begin
+      $display("ERROR restart after a whole window: frame ready at cycle %0d, antenna 1's window at %0d",
+               frame_count_at, window_done_at[1]);
+      errors++;
+    end
+    hand_over();
+
+    // An overrun pair closed in the cycle in which antenna 1 drops an
+    // incomplete frame takes that frame's bank set.
+    expected_overrun++;
+    expected_misalign++;
+    expected_incomplete++;
+    retake("overrun and incomplete", '{0, 8300, 8308}, '{SAMPLES, 4, SAMPLES}, '{0, 8308}, '{5000, SAMPLES},
+           4, 7'd0, 8'hA3, 5'd13);
+    release_enabled = 1'b1;
+    wait (start_total == expected_starts);
+    wait (!engine_holding);
+
+    // With both bank sets free the next parity decides, so a timeout on
+    // parity 0 must give it back. The timeouts above are all on parity 1.
+    paired_frame("before a timeout on parity 0", 0, 7'd0);
+    unpaired_frames("timeout on parity 0", 0, SAMPLES, 0);
+    paired_frame("after a timeout on parity 0", 0, 7'd0);
+    repeat (8000) @(negedge clk);
+
     // Engine starts in order
     if (start_total != expected_starts) begin
       $display("ERROR %0d engine starts, expected %0d", start_total, expected_starts);
