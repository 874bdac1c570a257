// ----------------------------------------------------------------------
// tb_const_cdc.sv: constants and status crossing unit test
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_const_cdc;

  // --------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------

  logic core_clk   = 1'b0;
  logic ring_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_reset;
  logic ring_reset;

  always begin
    #444 core_clk = 1'b1;
    #445 core_clk = 1'b0;
  end

  initial begin
    #1234;
    forever #5000 ring_clk = ~ring_clk;
  end

  ddce_reset_sync u_core_reset_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .reset (core_reset)
  );

  ddce_reset_sync u_ring_reset_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .reset (ring_reset)
  );

  // --------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------

  logic [6:0]  staging_window_start = 7'h00;
  logic [7:0]  staging_threshold    = 8'h40;
  logic [4:0]  staging_pilot_scale  = 5'h0F;
  logic        commit = 1'b0;
  logic        commit_busy;
  logic        core_valid;
  logic [7:0]  ring_frame_count;
  logic [7:0]  ring_overrun_count;
  logic [7:0]  ring_misalign_count;
  logic [7:0]  ring_incomplete_count;
  logic [31:0] ring_noise_mean0;
  logic [31:0] ring_noise_mean1;
  logic        pipe_en;
  logic [6:0]  active_window_start;
  logic [7:0]  active_threshold;
  logic [4:0]  active_pilot_scale;
  logic        active_valid;
  logic        copy_request;
  logic [7:0]  status_count = 8'h00;
  logic        list_valid   = 1'b0;
  logic        list_antenna = 1'b0;
  logic [31:0] noise_mean   = 32'h0;

  ddce_const_cdc dut (
    .ring_clk              (ring_clk),
    .ring_reset            (ring_reset),
    .staging_window_start  (staging_window_start),
    .staging_threshold     (staging_threshold),
    .staging_pilot_scale   (staging_pilot_scale),
    .commit                (commit),
    .commit_busy           (commit_busy),
    .core_valid            (core_valid),
    .ring_frame_count      (ring_frame_count),
    .ring_overrun_count    (ring_overrun_count),
    .ring_misalign_count   (ring_misalign_count),
    .ring_incomplete_count (ring_incomplete_count),
    .ring_noise_mean0      (ring_noise_mean0),
    .ring_noise_mean1      (ring_noise_mean1),
    .core_clk              (core_clk),
    .core_reset            (core_reset),
    .pipe_en               (pipe_en),
    .active_window_start   (active_window_start),
    .active_threshold      (active_threshold),
    .active_pilot_scale    (active_pilot_scale),
    .active_valid          (active_valid),
    .copy_request          (copy_request),
    .frame_count           (status_count),
    .overrun_count         (status_count),
    .misalign_count        (status_count),
    .incomplete_count      (status_count),
    .list_valid            (list_valid),
    .list_antenna          (list_antenna),
    .noise_mean            (noise_mean)
  );

  // Enable register as the record output builds it, without backpressure.
  always @(posedge core_clk) begin
    if (core_reset) begin
      pipe_en <= 1'b1;
    end else begin
      pipe_en <= !copy_request;
    end
  end

  // --------------------------------------------------------------------
  // Active set monitor
  // --------------------------------------------------------------------

  localparam logic [19:0] DEFAULT_SET = {5'h0F, 8'h40, 7'h00};

  logic [19:0] allowed[$];
  logic [19:0] active_set;
  logic [19:0] previous_set;
  logic        previous_valid = 1'b0;
  int          errors         = 0;
  int          copies         = 0;
  int          status_checks  = 0;

  assign active_set = {active_pilot_scale, active_threshold, active_window_start};

  function automatic logic [19:0] clamp(logic [19:0] set);
    if (set[6:0] > 7'd96) begin
      return {set[19:7], 7'd96};
    end
    return set;
  endfunction

  always @(posedge core_clk) begin
    if (active_valid && (!previous_valid || active_set != previous_set)) begin
      copies++;
      if (!(active_set inside {allowed})) begin
        $display("ERROR %0t: active set %h is not a whole allowed set", $time, active_set);
        errors++;
      end
    end
    previous_set   <= active_set;
    previous_valid <= active_valid;
  end

  // The copy edge must end a cycle with pipe_en low.
  logic last_pipe_en;
  logic last_reset;

  always @(posedge core_clk) begin
    if (!last_reset && active_set != previous_set && last_pipe_en) begin
      $display("ERROR %0t: active set changed at an edge with pipe_en high", $time);
      errors++;
    end
    last_pipe_en <= pipe_en;
    last_reset   <= core_reset;
  end

  // The committed set is sampled by the core without a synchronizer, so it
  // may only move at a ring edge where the offer was already low.
  logic [19:0] committed_before;
  logic        offer_before;

  always @(posedge ring_clk) begin
    committed_before = dut.committed_set;
    offer_before     = dut.offer;
    #1;
    if (offer_before && dut.committed_set != committed_before) begin
      $display("ERROR %0t: committed set changed under a raised offer", $time);
      errors++;
    end
  end

  // --------------------------------------------------------------------
  // Status monitor
  // --------------------------------------------------------------------

  // Every field of one snapshot carries the same byte, so a torn copy of
  // the hold register shows up as unequal bytes.
  always @(posedge core_clk) begin
    if (core_reset) begin
      status_count <= 8'h00;
    end else begin
      status_count <= status_count + 8'd1;
    end
    list_valid   <= 1'b1;
    list_antenna <= !list_antenna;
    noise_mean   <= {4{status_count}};
  end

  always @(posedge ring_clk) begin
    if (!ring_reset) begin
      status_checks++;
      if (ring_overrun_count != ring_frame_count || ring_misalign_count != ring_frame_count || ring_incomplete_count != ring_frame_count) begin
        $display("ERROR %0t: torn status counters %h %h %h %h", $time, ring_frame_count, ring_overrun_count, ring_misalign_count, ring_incomplete_count);
        errors++;
      end
      if (ring_noise_mean0 != {4{ring_noise_mean0[7:0]}} || ring_noise_mean1 != {4{ring_noise_mean1[7:0]}}) begin
        $display("ERROR %0t: torn noise means %h %h", $time, ring_noise_mean0, ring_noise_mean1);
        errors++;
      end
    end
  end

  // Same rule for the hold register, which the ring side copies at its
  // next edge whenever it sees a request that it has not acknowledged.
  logic [95:0] hold_before;

  always @(posedge core_clk) begin
    hold_before = dut.status_hold;
    #1;
    if (dut.status_hold != hold_before && dut.status_req_sync && !dut.status_ack) begin
      $display("ERROR %0t: status hold register reloaded while the ring side may copy it", $time);
      errors++;
    end
  end

  // --------------------------------------------------------------------
  // Ring master tasks
  // --------------------------------------------------------------------

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic core_cycles(input int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic write_commit(input logic [19:0] set);
    @(negedge ring_clk);
    staging_pilot_scale  = set[19:15];
    staging_threshold    = set[14:7];
    staging_window_start = set[6:0];
    @(negedge ring_clk);
    commit = 1'b1;
    @(negedge ring_clk);
    commit = 1'b0;
  endtask

  task automatic expect_active(input logic [19:0] set, input string where);
    if (!active_valid || active_set !== clamp(set)) begin
      $display("ERROR %s: active %h valid %0d, expected %h", where, active_set, active_valid, clamp(set));
      errors++;
    end
  endtask

  task automatic expect_idle(input string where);
    if (commit_busy || !core_valid) begin
      $display("ERROR %s: commit_busy %0d core_valid %0d", where, commit_busy, core_valid);
      errors++;
    end
  endtask

  task automatic expect_status(input string where);
    if (ring_frame_count == 8'h00 && ring_noise_mean0 == 32'h0) begin
      $display("ERROR %s: status never updated", where);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  logic [19:0] set_a;
  logic [19:0] set_b;
  logic [19:0] set_c;
  logic [19:0] staged_only;
  logic [19:0] start_set;
  int          mixed_runs;
  int          ended_new;

  initial begin
    set_a       = {5'h11, 8'hA5, 7'h25};
    set_b       = {5'h0E, 8'h1A, 7'h5A};
    set_c       = {5'h1F, 8'hFF, 7'h7F};
    staged_only = {5'h01, 8'h02, 7'h03};
    allowed     = '{DEFAULT_SET, clamp(set_a), clamp(set_b), clamp(set_c)};

    // both resets, ring released first
    ring_cycles(3);
    ring_rst_n = 1'b1;
    ring_cycles(2);
    core_rst_n = 1'b1;
    ring_cycles(10);
    expect_active(DEFAULT_SET, "ring released first");
    expect_idle("ring released first");
    expect_status("ring released first");

    // commit and fetch after a core reset
    write_commit(set_a);
    ring_cycles(8);
    expect_active(set_a, "commit");
    expect_idle("commit");
    @(negedge ring_clk);
    staging_pilot_scale  = staged_only[19:15];
    staging_threshold    = staged_only[14:7];
    staging_window_start = staged_only[6:0];
    core_rst_n = 1'b0;
    core_cycles(3);
    if (active_valid) begin
      $display("ERROR: active set still valid during core reset");
      errors++;
    end
    core_rst_n = 1'b1;
    core_cycles(1);
    if (active_valid) begin
      $display("ERROR: active set valid in the first cycle after core reset");
      errors++;
    end
    ring_cycles(8);
    expect_active(set_a, "fetch after core reset");
    expect_idle("fetch after core reset");

    // clamped window start and back-to-back commits
    write_commit(set_b);
    write_commit(set_c);
    ring_cycles(10);
    expect_active(set_c, "two commits");
    expect_idle("two commits");

    // ring reset alone keeps the core set, a later fetch sees defaults
    ring_rst_n = 1'b0;
    ring_cycles(2);
    ring_rst_n = 1'b1;
    ring_cycles(20);
    expect_active(set_c, "ring reset alone");
    core_rst_n = 1'b0;
    core_cycles(4);
    core_rst_n = 1'b1;
    ring_cycles(8);
    expect_active(DEFAULT_SET, "fetch after ring reset");

    // both resets, core released first
    write_commit(set_b);
    ring_cycles(8);
    expect_active(set_b, "commit before both resets");
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(3);
    core_rst_n = 1'b1;
    core_cycles(57);
    ring_rst_n = 1'b1;
    ring_cycles(10);
    expect_active(DEFAULT_SET, "core released first");
    expect_idle("core released first");

    // ring reset during a transfer, swept over the core clock phase
    mixed_runs = 0;
    ended_new  = 0;
    for (int delay = 0; delay < 200; delay++) begin
      start_set = (delay % 2 == 0) ? set_a : set_b;
      write_commit(start_set);
      ring_cycles(8);
      expect_active(start_set, "before ring reset sweep");
      allowed = '{clamp(start_set), clamp(set_c)};
      fork
        write_commit(set_c);
        begin
          #(1 + delay * 300);
          ring_rst_n = 1'b0;
          ring_cycles(2);
          ring_rst_n = 1'b1;
        end
      join
      ring_cycles(10);
      if (active_set === clamp(set_c)) begin
        ended_new++;
      end else if (active_set !== clamp(start_set) || !active_valid) begin
        mixed_runs++;
        $display("ERROR ring reset at delay %0d: active %h", delay, active_set);
        errors++;
      end
      allowed = '{DEFAULT_SET, clamp(set_a), clamp(set_b), clamp(set_c)};
    end
    $display("ring reset sweep: 200 runs, %0d took the new set, %0d mixed or lost", ended_new, mixed_runs);

    // core resets while status transfers run
    for (int delay = 0; delay < 40; delay++) begin
      core_cycles(7 + delay);
      core_rst_n = 1'b0;
      core_cycles(1 + delay % 3);
      core_rst_n = 1'b1;
    end
    ring_cycles(12);
    expect_active(DEFAULT_SET, "after core reset burst");

    $display("const_cdc: %0d copies, %0d status checks", copies, status_checks);
    if (errors != 0) begin
      $display("FAIL tb_const_cdc: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_const_cdc");
    $finish;
  end

endmodule
