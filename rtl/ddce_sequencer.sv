// ----------------------------------------------------------------------
// ddce_sequencer.sv: frame pairing, bank allocation and engine start
// ----------------------------------------------------------------------

module ddce_sequencer (
  input  logic       clk,
  input  logic       reset,
  input  logic       pipe_en,
  input  logic       scan_en,

  input  logic [1:0] tuser_event,
  input  logic [1:0] capturing,
  input  logic [1:0] window_done,
  output logic [1:0] open,
  output logic       open_parity,
  output logic [6:0] open_window_start,
  output logic [1:0] stop,

  input  logic [6:0] active_window_start,
  input  logic [7:0] active_threshold,
  input  logic [4:0] active_pilot_scale,
  input  logic       active_valid,

  output logic       engine_start,
  output logic       engine_parity,
  output logic [7:0] frame_threshold,
  output logic [4:0] frame_pilot_scale,
  input  logic       frame_reads_done,

  output logic [7:0] frame_count,
  output logic [7:0] overrun_count,
  output logic [7:0] misalign_count,
  output logic [7:0] incomplete_count
);

  localparam logic [4:0] PAIR_WINDOW      = 5'd16;
  localparam logic [6:0] WINDOW_START_MAX = 7'd96;

  // ==================================================================
  // State
  // ==================================================================

  logic       next_parity;
  logic       pair_pending;
  logic       pair_antenna;
  logic       pair_parity;
  logic       pair_drop;
  logic [4:0] pair_elapsed;

  logic [1:0] bank_busy;
  logic [1:0] window_complete [0:1];
  logic [1:0] capture_live;
  logic [1:0] capture_parity;

  logic [6:0] set_window_start [0:1];
  logic [7:0] set_threshold    [0:1];
  logic [4:0] set_pilot_scale  [0:1];

  logic [1:0] queue_count;
  logic       queue_first;
  logic       queue_second;

  logic       engine_busy;

  // ==================================================================
  // Pairing
  // ==================================================================

  logic [1:0] event_taken;
  logic       retrigger;
  logic       partner;
  logic       timeout;
  logic       opening;
  logic       overrun;
  logic       accept;
  logic       pair_release;
  logic [6:0] window_start_clamped;

  // A tuser waits for active constants; before the first copy it is ignored.
  assign event_taken = tuser_event & {2{active_valid}};

  // A second tuser on the opening antenna closes the waiting pair as
  // unpaired and opens a new pair, so one tuser is never counted twice.
  assign retrigger = pair_pending & event_taken[pair_antenna];
  assign partner   = pair_pending & event_taken[~pair_antenna] & ~retrigger;
  assign timeout   = pair_pending & (pair_elapsed == PAIR_WINDOW) & ~partner & ~retrigger;
  assign opening   = (event_taken != 2'b00) & (~pair_pending | retrigger);

  assign pair_release = ~pair_drop & (timeout | retrigger);

  assign window_start_clamped = (active_window_start > WINDOW_START_MAX) ? WINDOW_START_MAX : active_window_start;

  // ==================================================================
  // Incomplete windows
  // ==================================================================

  logic [1:0] incomplete;
  logic       incomplete_drop;
  logic       incomplete_parity;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      incomplete[a] = event_taken[a] & capturing[a] & capture_live[a] & ~(retrigger & (pair_antenna == a[0]));
    end
  end

  assign incomplete_drop   = incomplete != 2'b00;
  assign incomplete_parity = incomplete[0] ? capture_parity[0] : capture_parity[1];

  // A bank set dropped as incomplete in this cycle can be taken again at once.
  assign overrun = opening & bank_busy[next_parity] & ~(incomplete_drop & (incomplete_parity == next_parity));
  assign accept  = opening & ~overrun;

  // ==================================================================
  // Capture control
  // ==================================================================

  logic [1:0] dropping;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      dropping[p] = (pair_release & (pair_parity == p[0])) | (incomplete_drop & (incomplete_parity == p[0]));
    end
  end

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      open[a] = (accept & event_taken[a]) | (partner & ~pair_drop & (pair_antenna != a[0]));
      stop[a] = ~open[a] & capture_live[a]
              & ((timeout & (pair_antenna == a[0])) | (incomplete_drop & (capture_parity[a] == incomplete_parity)));
    end
  end

  assign open_parity       = opening ? next_parity : pair_parity;
  assign open_window_start = opening ? window_start_clamped : set_window_start[pair_parity];

  always_ff @(posedge clk) begin
    if (reset) begin
      next_parity  <= 1'b0;
      pair_pending <= 1'b0;
      pair_drop    <= 1'b0;
      pair_elapsed <= 5'd0;
    end else begin
      if (opening) begin
        pair_pending <= event_taken != 2'b11;
        pair_antenna <= event_taken[1];
        pair_parity  <= next_parity;
        pair_drop    <= overrun;
        pair_elapsed <= 5'd1;
      end else if (partner | timeout) begin
        pair_pending <= 1'b0;
      end else if (pair_pending) begin
        pair_elapsed <= pair_elapsed + 5'd1;
      end

      // A misaligned pair gives its bank set back, so the next pair takes
      // that parity again instead of running into the frame in process.
      if (accept) begin
        next_parity <= ~next_parity;
      end else if (timeout & ~pair_drop) begin
        next_parity <= pair_parity;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_live <= 2'b00;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (open[a]) begin
          capture_live[a]   <= 1'b1;
          capture_parity[a] <= open_parity;
        end else if (tuser_event[a] | stop[a] | window_done[a]) begin
          capture_live[a] <= 1'b0;
        end
      end
    end
  end

  // ==================================================================
  // Frame constants per parity
  // ==================================================================

  always_ff @(posedge clk) begin
    if (accept) begin
      set_window_start[next_parity] <= window_start_clamped;
      set_threshold[next_parity]    <= active_threshold;
      set_pilot_scale[next_parity]  <= active_pilot_scale;
    end
  end

  // ==================================================================
  // Bank sets and frame queue
  // ==================================================================

  logic [1:0] window_seen [0:1];
  logic [1:0] ready;
  logic       push;
  logic       push_parity;
  logic       launch;
  logic       pop;
  logic       release_bank;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      for (int a = 0; a < 2; a++) begin
        window_seen[p][a] = window_complete[p][a]
                          | (window_done[a] & capture_live[a] & (capture_parity[a] == p[0]));
      end
      ready[p] = bank_busy[p] & ~dropping[p] & (window_seen[p] == 2'b11);
    end
  end

  assign push        = ready != 2'b00;
  assign push_parity = ready[1];

  assign launch       = ~engine_busy & (queue_count != 2'd0);
  assign pop          = launch & pipe_en;
  assign release_bank = frame_reads_done & engine_busy & pipe_en;

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_busy          <= 2'b00;
      window_complete[0] <= 2'b00;
      window_complete[1] <= 2'b00;
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (accept & (next_parity == p[0])) begin
          bank_busy[p]       <= 1'b1;
          window_complete[p] <= 2'b00;
        end else if (dropping[p] | ready[p]) begin
          bank_busy[p]       <= ~dropping[p] & bank_busy[p];
          window_complete[p] <= 2'b00;
        end else begin
          window_complete[p] <= window_seen[p];
          if (release_bank & (engine_parity == p[0])) begin
            bank_busy[p] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= 2'd0;
    end else begin
      if (push & ~pop) begin
        queue_count <= queue_count + 2'd1;
      end else if (pop & ~push) begin
        queue_count <= queue_count - 2'd1;
      end

      if (push & ((queue_count == 2'd0) | ((queue_count == 2'd1) & pop))) begin
        queue_first <= push_parity;
      end else if (pop) begin
        queue_first <= queue_second;
      end

      if (push) begin
        queue_second <= push_parity;
      end
    end
  end

  // ==================================================================
  // Engine start
  // ==================================================================

  logic engine_clk;

  ddce_clock_gate u_engine_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // The frame's parity and constants hold until the next launch, which
  // cannot come before the frame's last refinement read is issued.
  always_ff @(posedge engine_clk) begin
    if (reset) begin
      engine_busy  <= 1'b0;
      engine_start <= 1'b0;
    end else begin
      engine_start <= launch;
      if (launch) begin
        engine_busy <= 1'b1;
      end else if (frame_reads_done) begin
        engine_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge engine_clk) begin
    if (launch) begin
      engine_parity     <= queue_first;
      frame_threshold   <= set_threshold[queue_first];
      frame_pilot_scale <= set_pilot_scale[queue_first];
    end
  end

  // ==================================================================
  // Status counters
  // ==================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_count      <= 8'd0;
      overrun_count    <= 8'd0;
      misalign_count   <= 8'd0;
      incomplete_count <= 8'd0;
    end else begin
      if (push) begin
        frame_count <= frame_count + 8'd1;
      end
      if (opening & overrun) begin
        overrun_count <= overrun_count + 8'd1;
      end
      if (timeout | retrigger) begin
        misalign_count <= misalign_count + 8'd1;
      end
      if (incomplete_drop) begin
        incomplete_count <= incomplete_count + 8'd1;
      end
    end
  end

  // ==================================================================
  // Checks
  // ==================================================================

  always @(posedge clk) begin
    if (!reset) begin
      assert (ready != 2'b11);
      assert (!(push & (queue_count == 2'd2)));
    end
  end

endmodule
