// ----------------------------------------------------------------------
// tb_sequencer.sv: frame pairing and sequencing unit test
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_sequencer;

  localparam int SAMPLES = 8192;

  // ==================================================================
  // Clock, reset and enable
  // ==================================================================

  logic clk = 1'b0;
  logic reset;
  logic pipe_en;
  logic edge_enabled;
  int   cycle;

  always #0.5 clk = ~clk;

  // ==================================================================
  // Device under test
  // ==================================================================

  logic [31:0] tdata  [0:1];
  logic        tvalid [0:1];
  logic        tuser  [0:1];
  logic [1:0]  tuser_event;
  logic [1:0]  capturing;
  logic [1:0]  window_done;
  logic [1:0]  open;
  logic        open_parity;
  logic [6:0]  open_window_start;
  logic [1:0]  stop;

  logic [6:0]  active_window_start;
  logic [7:0]  active_threshold;
  logic [4:0]  active_pilot_scale;
  logic        active_valid;

  logic        engine_start;
  logic        engine_parity;
  logic [7:0]  frame_threshold;
  logic [4:0]  frame_pilot_scale;
  logic        frame_reads_done;

  logic [7:0]  frame_count;
  logic [7:0]  overrun_count;
  logic [7:0]  misalign_count;
  logic [7:0]  incomplete_count;

  ddce_capture u_capture_0 (
    .clk               (clk),
    .reset             (reset),
    .s_tdata           (tdata[0]),
    .s_tvalid          (tvalid[0]),
    .s_tuser           (tuser[0]),
    .tuser_event       (tuser_event[0]),
    .open              (open[0]),
    .open_parity       (open_parity),
    .open_window_start (open_window_start),
    .stop              (stop[0]),
    .wr_en             (),
    .wr_parity         (),
    .wr_addr           (),
    .wr_data           (),
    .window_done       (window_done[0]),
    .capturing         (capturing[0])
  );

  ddce_capture u_capture_1 (
    .clk               (clk),
    .reset             (reset),
    .s_tdata           (tdata[1]),
    .s_tvalid          (tvalid[1]),
    .s_tuser           (tuser[1]),
    .tuser_event       (tuser_event[1]),
    .open              (open[1]),
    .open_parity       (open_parity),
    .open_window_start (open_window_start),
    .stop              (stop[1]),
    .wr_en             (),
    .wr_parity         (),
    .wr_addr           (),
    .wr_data           (),
    .window_done       (window_done[1]),
    .capturing         (capturing[1])
  );

  ddce_sequencer u_sequencer (
    .clk                 (clk),
    .reset               (reset),
    .pipe_en             (pipe_en),
    .scan_en             (1'b0),
    .tuser_event         (tuser_event),
    .capturing           (capturing),
    .window_done         (window_done),
    .open                (open),
    .open_parity         (open_parity),
    .open_window_start   (open_window_start),
    .stop                (stop),
    .active_window_start (active_window_start),
    .active_threshold    (active_threshold),
    .active_pilot_scale  (active_pilot_scale),
    .active_valid        (active_valid),
    .engine_start        (engine_start),
    .engine_parity       (engine_parity),
    .frame_threshold     (frame_threshold),
    .frame_pilot_scale   (frame_pilot_scale),
    .frame_reads_done    (frame_reads_done),
    .frame_count         (frame_count),
    .overrun_count       (overrun_count),
    .misalign_count      (misalign_count),
    .incomplete_count    (incomplete_count)
  );

  // ==================================================================
  // Monitors and engine model
  // ==================================================================

  int          errors = 0;

  int          open_total;
  logic [1:0]  open_bits   [0:255];
  logic        open_par    [0:255];
  logic [6:0]  open_ws     [0:255];
  int          open_at     [0:255];

  int          start_total;
  logic        start_par   [0:63];
  logic [7:0]  start_th    [0:63];
  logic [4:0]  start_ps    [0:63];

  logic        release_enabled;
  int          engine_hold;
  logic        engine_holding;

  initial begin
    open_total       = 0;
    start_total      = 0;
    release_enabled  = 1'b1;
    engine_holding   = 1'b0;
    frame_reads_done = 1'b0;
    pipe_en          = 1'b1;
    edge_enabled     = 1'b0;
    cycle            = 0;
  end

  // The engine model and its pulse move only on enabled edges, like the
  // gated refinement bank that drives frame_reads_done.
  always @(negedge clk) begin
    cycle++;

    if (open != 2'b00) begin
      open_bits[open_total] = open;
      open_par[open_total]  = open_parity;
      open_ws[open_total]   = open_window_start;
      open_at[open_total]   = cycle;
      open_total++;
    end

    if (!reset & edge_enabled) begin
      frame_reads_done = 1'b0;
      if (engine_start) begin
        start_par[start_total] = engine_parity;
        start_th[start_total]  = frame_threshold;
        start_ps[start_total]  = frame_pilot_scale;
        start_total++;
        engine_holding = 1'b1;
        engine_hold    = 2000 + $urandom_range(1000);
      end else if (engine_holding & release_enabled) begin
        engine_hold--;
        if (engine_hold == 0) begin
          frame_reads_done = 1'b1;
          engine_holding   = 1'b0;
        end
      end
    end

    pipe_en      = ($urandom_range(9) >= 3);
    edge_enabled = pipe_en;
  end

  // ==================================================================
  // Sample streams
  // ==================================================================

  task automatic send(input int a, input int delay, input int length);
    repeat (delay) @(negedge clk);
    for (int n = 0; n < length; n++) begin
      @(negedge clk);
      tvalid[a] = 1'b1;
      tuser[a]  = (n == 0);
      tdata[a]  = $urandom;
    end
    @(negedge clk);
    tvalid[a] = 1'b0;
    tuser[a]  = 1'b0;
  endtask

  // Positive skew sends antenna 1 late, negative antenna 0.
  task automatic send_pair(input int skew, input int length0, input int length1);
    fork
      if (length0 > 0) send(0, (skew < 0) ? -skew : 0, length0);
      if (length1 > 0) send(1, (skew > 0) ? skew : 0, length1);
    join
    repeat (40) @(negedge clk);
  endtask

  // ==================================================================
  // Checks
  // ==================================================================

  logic [7:0] expected_frames;
  logic [7:0] expected_overrun;
  logic [7:0] expected_misalign;
  logic [7:0] expected_incomplete;
  logic       expected_parity;
  int         expected_starts;
  logic       expected_start_par [0:63];
  logic [7:0] expected_start_th  [0:63];
  logic [4:0] expected_start_ps  [0:63];

  task automatic check_counters(input string name);
    if (frame_count != expected_frames || overrun_count != expected_overrun ||
        misalign_count != expected_misalign || incomplete_count != expected_incomplete) begin
      $display("ERROR %s: counters frame %0d overrun %0d misalign %0d incomplete %0d, expected %0d %0d %0d %0d",
               name, frame_count, overrun_count, misalign_count, incomplete_count,
               expected_frames, expected_overrun, expected_misalign, expected_incomplete);
      errors++;
    end
  endtask

  task automatic check_opens(input string name, input int first, input logic [6:0] window_start);
    int seen;
    seen = 0;
    for (int i = first; i < open_total; i++) begin
      seen += int'(open_bits[i][0]) + int'(open_bits[i][1]);
      if (open_par[i] != expected_parity || open_ws[i] != window_start) begin
        $display("ERROR %s: opening at cycle %0d parity %0d window start %0d, expected %0d %0d",
                 name, open_at[i], open_par[i], open_ws[i], expected_parity, window_start);
        errors++;
      end
    end
    if (seen != 2) begin
      $display("ERROR %s: %0d antenna openings, expected 2", name, seen);
      errors++;
    end
    expected_parity = ~expected_parity;
  endtask

  task automatic expect_start(input logic parity, input logic [7:0] threshold, input logic [4:0] pilot_scale);
    expected_start_par[expected_starts] = parity;
    expected_start_th[expected_starts]  = threshold;
    expected_start_ps[expected_starts]  = pilot_scale;
    expected_starts++;
  endtask

  task automatic set_constants(input logic [6:0] window_start, input logic [7:0] threshold,
                               input logic [4:0] pilot_scale);
    active_window_start = window_start;
    active_threshold    = threshold;
    active_pilot_scale  = pilot_scale;
  endtask

  task automatic paired_frame(input string name, input int skew, input logic [6:0] window_start);
    int first;
    first = open_total;
    expect_start(expected_parity, active_threshold, active_pilot_scale);
    send_pair(skew, SAMPLES, SAMPLES);
    expected_frames++;
    check_opens(name, first, window_start);
    check_counters(name);
    if (u_capture_0.frame_window_start != window_start || u_capture_1.frame_window_start != window_start) begin
      $display("ERROR %s: capture window starts %0d %0d, expected %0d", name,
               u_capture_0.frame_window_start, u_capture_1.frame_window_start, window_start);
      errors++;
    end
  endtask

  task automatic unpaired_frames(input string name, input int skew, input int length0, input int length1);
    int first;
    int pairs;
    first = open_total;
    pairs = int'(length0 > 0) + int'(length1 > 0);
    wait (start_total == expected_starts && !engine_holding);
    repeat (8) @(negedge clk);
    fork
      send_pair(skew, length0, length1);
      begin
        repeat (((skew < 0) ? -skew : skew) + 40) @(negedge clk);
        if (capturing != 2'b00) begin
          $display("ERROR %s: capture still running after the pairing window (%b)", name, capturing);
          errors++;
        end
      end
    join
    expected_misalign += 8'(pairs);

    // Each misaligned pair gives its parity back, so every opening here
    // takes the same bank set and the next paired frame takes it again.
    for (int i = first; i < open_total; i++) begin
      if (open_bits[i] == 2'b11 || open_par[i] != expected_parity) begin
        $display("ERROR %s: opening %b parity %0d, expected one antenna with parity %0d",
                 name, open_bits[i], open_par[i], expected_parity);
        errors++;
      end
    end
    if (open_total - first != pairs) begin
      $display("ERROR %s: %0d openings, expected %0d", name, open_total - first, pairs);
      errors++;
    end
    check_counters(name);
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================

  initial begin
    int first;

    for (int a = 0; a < 2; a++) begin
      tdata[a]  = '0;
      tvalid[a] = 1'b0;
      tuser[a]  = 1'b0;
    end
    expected_frames     = 0;
    expected_overrun    = 0;
    expected_misalign   = 0;
    expected_incomplete = 0;
    expected_parity     = 1'b0;
    expected_starts     = 0;
    active_valid        = 1'b0;
    set_constants(7'd5, 8'h11, 5'd1);

    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    // No active constants
    first = open_total;
    send_pair(0, SAMPLES, SAMPLES);
    if (open_total != first) begin
      $display("ERROR no constants: a frame was opened");
      errors++;
    end
    check_counters("no constants");

    // Aligned and skewed pairs
    active_valid = 1'b1;
    paired_frame("skew 0", 0, 7'd5);

    set_constants(7'd37, 8'h22, 5'd2);
    fork
      paired_frame("skew +10", 10, 7'd37);
      begin
        repeat (6) @(negedge clk);
        set_constants(7'd120, 8'h33, 5'd3);
      end
    join

    paired_frame("skew -10", -10, 7'd96);
    set_constants(7'd0, 8'h44, 5'd4);
    paired_frame("skew +16", 16, 7'd0);
    set_constants(7'd64, 8'h55, 5'd5);
    paired_frame("skew -16", -16, 7'd64);

    // Unpaired tusers on a free bank set
    unpaired_frames("skew +17", 17, SAMPLES, SAMPLES);
    unpaired_frames("skew -17", -17, SAMPLES, SAMPLES);
    unpaired_frames("antenna 1 missing", 0, SAMPLES, 0);
    unpaired_frames("antenna 0 missing", 0, 0, SAMPLES);

    // Incomplete window on antenna 0
    first = open_total;
    send_pair(0, 5000, SAMPLES);
    check_opens("short frame", first, 7'd64);
    set_constants(7'd10, 8'h66, 5'd6);
    expected_incomplete++;
    paired_frame("after short frame", 0, 7'd10);

    // Unpaired tusers beside a frame in process
    first = open_total;
    fork
      send_pair(17, SAMPLES, SAMPLES);
      begin
        repeat (17 + 40) @(negedge clk);
        if (capturing != 2'b00) begin
          $display("ERROR skew +17 busy: capture still running after the pairing window (%b)", capturing);
          errors++;
        end
      end
    join
    expected_misalign += 8'd2;

    // The late antenna reopens the bank set that antenna 0 gave back, not
    // the one in process, so this is two misaligned tusers and no overrun.
    if (open_total - first != 2 || open_bits[first] != 2'b01 || open_bits[first+1] != 2'b10 ||
        open_par[first] != expected_parity || open_par[first+1] != expected_parity) begin
      $display("ERROR skew +17 busy: expected openings of antenna 0 then antenna 1, both with parity %0d",
               expected_parity);
      errors++;
    end
    check_counters("skew +17 busy");

    // Overrun while the engine holds both bank sets
    repeat (4000) @(negedge clk);
    release_enabled = 1'b0;
    set_constants(7'd20, 8'h77, 5'd7);
    paired_frame("hold 1", 3, 7'd20);
    set_constants(7'd21, 8'h88, 5'd8);
    paired_frame("hold 2", -3, 7'd21);
    first = open_total;
    send_pair(0, SAMPLES, SAMPLES);
    expected_overrun++;
    if (open_total != first) begin
      $display("ERROR overrun: a frame was opened");
      errors++;
    end
    check_counters("overrun");
    release_enabled = 1'b1;
    repeat (5000) @(negedge clk);
    set_constants(7'd22, 8'h99, 5'd9);
    paired_frame("after overrun", 0, 7'd22);
    repeat (8000) @(negedge clk);

    // Engine starts in order
    if (start_total != expected_starts) begin
      $display("ERROR %0d engine starts, expected %0d", start_total, expected_starts);
      errors++;
    end
    for (int i = 0; i < start_total && i < expected_starts; i++) begin
      if (start_par[i] != expected_start_par[i] || start_th[i] != expected_start_th[i] ||
          start_ps[i] != expected_start_ps[i]) begin
        $display("ERROR engine start %0d: parity %0d threshold %h pilot %0d, expected %0d %h %0d", i,
                 start_par[i], start_th[i], start_ps[i],
                 expected_start_par[i], expected_start_th[i], expected_start_ps[i]);
        errors++;
      end
    end

    $display("frames %0d overrun %0d misalign %0d incomplete %0d, engine starts %0d",
             frame_count, overrun_count, misalign_count, incomplete_count, start_total);
    if (errors == 0) begin
      $display("PASS tb_sequencer");
    end else begin
      $display("FAIL tb_sequencer: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL tb_sequencer: time-out");
    $finish;
  end

endmodule
