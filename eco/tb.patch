--- a/tb/konya_ddce_tb.sv
+++ b/tb/konya_ddce_tb.sv
@@ -29,7 +29,9 @@
   // falls at the end of the COMMIT write, so a first tuser 34 cycles after
   // that fall puts the copy inside its 16-cycle pairing window.
   localparam int COPY_LEAD         = 34;
-  localparam int WATCHDOG_CYCLES   = 80000;
+
+  // The overrun run, the longest, ends near cycle 92,000.
+  localparam int WATCHDOG_CYCLES   = 100000;
 
   // ====================================================================
   // Ring registers
@@ -1076,7 +1078,7 @@
     expect_counters(3, 0, 5 + LONE_TUSERS, 1);
   endtask
 
-  // Antenna 1 ten cycles behind with w = 96, then sixteen behind while the
+  // Antenna 1 ten cycles behind with w = 96, then sixteen ahead while the
   // copy of w = 0 comes between the two tusers, then ten cycles ahead
   task automatic run_skew();
     int          t0;
@@ -1105,24 +1107,33 @@
     wait_cycle(t0 + 2 * FRAME_CYCLES + 20 - COPY_LEAD);
     ring_send_run({8'h00, HOP_TARGET, 1'b1, REG_COMMIT, 8'h01}, 3);
     t1 = cycle + COPY_LEAD;
-    schedule_pair(4, t1, t1 + SKEW_LIMIT, late, 1'b1, 5);
+    schedule_pair(4, t1 + SKEW_LIMIT, t1, late, 1'b1, 5);
     ring_receive(packet, length);
     if (length != 3 || packet[23:8] !== {HOP_RETURNED, 1'b1, REG_COMMIT}) begin
       fail($sformatf("COMMIT write came back as %0d bytes %06h", length, packet));
     end
     ring_poll(REG_COMMIT, COMMIT_BUSY, 8'h00, "commit completion");
 
-    t2 = t1 + FRAME_CYCLES + 2 * SKEW_LIMIT;
+    // Antenna 1 opens frame 2 five cycles before antenna 0's last window
+    // sample of frame 4, which must still be taken with w = 96.
+    t2 = t1 + FRAME_CYCLES + SKEW_LIMIT + 4;
     schedule_pair(2, t2, t2 - 10, early, 1'b1);
     schedule_pair(3, t2 + FRAME_CYCLES, t2 + FRAME_CYCLES - 10, early, 1'b1);
     wait_records(t2 + 2 * FRAME_CYCLES + LATENCY_LIMIT);
     expect_counters(5, 0, 0, 0);
   endtask
 
-  // tready held low from frame 0's first record until frame 2 has opened
+  // tready held low from frame 0's first record until frame 2 has opened,
+  // then antenna 0 restarting inside a pair and after its partner's tuser
   task automatic run_overrun();
-    int t0;
-    int window;
+    int          t0;
+    int          t4;
+    int          t5;
+    int          t6;
+    int          t7;
+    int          window;
+    logic [23:0] packet;
+    int          length;
 
     load_case("workload");
     bring_up(SET_WORKLOAD);
@@ -1139,6 +1150,48 @@
     hold_active = 1'b0;
     wait_records(t0 + 4 * FRAME_CYCLES + LATENCY_LIMIT);
     expect_counters(3, 1, 0, 0);
+
+    // Frame 4 holds bank set 1 in the engine when antenna 0 opens a pair on
+    // bank set 0 and restarts 14 cycles later, before antenna 1's tuser. The
+    // closed pair frees bank set 0 in that cycle, and frame 6 takes it with
+    // the set copied between antenna 0's two tusers.
+    t4 = cycle + 20;
+    schedule_pair(4, t4, t4, window, 1'b1);
+    stage_set(SET_RESET_HELD);
+    wait_cycle(t4 + FRAME_CYCLES - COPY_LEAD);
+    ring_send_run({8'h00, HOP_TARGET, 1'b1, REG_COMMIT, 8'h01}, 3);
+
+    // Two cycles more than the lead put the copy about 7 cycles after the
+    // first tuser and 7 before the restart, as the sequencer sees them.
+    t5 = cycle + COPY_LEAD + 2;
+    void'(schedule_job(0, 6, t5, window));
+    schedule_pair(6, t5 + 14, t5 + 17, int'(SET_RESET_HELD.window_start), 1'b1);
+    ring_receive(packet, length);
+    if (length != 3 || packet[23:8] !== {HOP_RETURNED, 1'b1, REG_COMMIT}) begin
+      fail($sformatf("COMMIT write came back as %0d bytes %06h", length, packet));
+    end
+    ring_poll(REG_COMMIT, COMMIT_BUSY, 8'h00, "commit completion");
+    wait_cycle(t5 + 40);
+    expect_counters(4, 1, 1, 0);
+    commit_set(SET_WORKLOAD);
+
+    // Frame 0 again puts the engine on bank set 1 for the second restart,
+    // whether or not frame 6 was taken.
+    t6 = t5 + FRAME_CYCLES;
+    schedule_pair(0, t6, t6, window, 1'b1);
+
+    // A pair opens on bank set 0, and antenna 0 restarts 300 cycles later.
+    // The frame dropped as incomplete frees bank set 0 in that cycle, and
+    // frame 1 takes it although the next parity is held.
+    t7 = t6 + FRAME_CYCLES;
+    void'(schedule_job(0, 1, t7, window));
+    void'(schedule_job(1, 1, t7 + 4, window));
+    schedule_pair(1, t7 + 300, t7 + 304, window, 1'b1);
+    wait_cycle(t7 + 320);
+    expect_counters(6, 1, 1, 1);
+
+    wait_records(t7 + 2 * FRAME_CYCLES);
+    expect_counters(7, 1, 1, 1);
   endtask
 
   // Clipped full-scale tone, then a frame saturated to -32768
