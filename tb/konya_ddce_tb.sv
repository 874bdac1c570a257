// ----------------------------------------------------------------------
// konya_ddce_tb.sv: self-checking top-level testbench
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module konya_ddce_tb;

  // ====================================================================
  // Frame, record and run sizes
  // ====================================================================

  localparam int FRAME_SAMPLES     = 8192;
  localparam int FRAME_CYCLES      = 9375;
  localparam int FRAME_WORDS       = 2 * FRAME_SAMPLES;
  localparam int ROWS              = 128;
  localparam int WINDOW_ROWS       = 32;
  localparam int WINDOW_START_MAX  = 96;
  localparam int RECORDS_PER_FRAME = 8;
  localparam int MAX_FRAMES        = 8;
  localparam int WORKLOAD_FRAMES   = 6;
  localparam int MAX_JOBS          = 72;
  localparam int LATENCY_LIMIT     = 8600;
  localparam int SKEW_LIMIT        = 16;
  localparam int STALL_PERCENT     = 30;
  localparam int LONE_TUSERS       = 59;

  // The core copies a committed set about 42 cycles after ring_in_valid
  // falls at the end of the COMMIT write, so a first tuser 34 cycles after
  // that fall puts the copy inside its 16-cycle pairing window.
  localparam int COPY_LEAD         = 34;
  localparam int WATCHDOG_CYCLES   = 80000;

  // ====================================================================
  // Ring registers
  // ====================================================================

  localparam logic [6:0] REG_WINDOW_START     = 7'h00;
  localparam logic [6:0] REG_THRESHOLD        = 7'h01;
  localparam logic [6:0] REG_PILOT_SCALE      = 7'h02;
  localparam logic [6:0] REG_COMMIT           = 7'h03;
  localparam logic [6:0] REG_FRAME_COUNT      = 7'h08;
  localparam logic [6:0] REG_OVERRUN_COUNT    = 7'h09;
  localparam logic [6:0] REG_MISALIGN_COUNT   = 7'h0A;
  localparam logic [6:0] REG_INCOMPLETE_COUNT = 7'h0B;
  localparam logic [6:0] REG_NOISE_MEAN0      = 7'h0C;
  localparam logic [6:0] REG_NOISE_MEAN1      = 7'h10;
  localparam logic [6:0] REG_UNUSED           = 7'h7F;

  localparam logic [7:0] HOP_TARGET   = 8'h00;
  localparam logic [7:0] HOP_RETURNED = 8'hFF;

  localparam logic [7:0] COMMIT_BUSY  = 8'h01;
  localparam logic [7:0] CORE_VALID   = 8'h02;

  // ====================================================================
  // Constant sets of the cases
  // ====================================================================

  typedef struct packed {
    logic [7:0] window_start;
    logic [7:0] threshold;
    logic [7:0] pilot_scale;
  } constant_set_t;

  localparam constant_set_t SET_DEFAULT    = '{8'd0,  8'h40, 8'd15};
  localparam constant_set_t SET_WORKLOAD   = '{8'd32, 8'h30, 8'd12};
  localparam constant_set_t SET_COMMIT_B   = '{8'd40, 8'h60, 8'd11};
  localparam constant_set_t SET_COMMIT_C   = '{8'd40, 8'h60, 8'd13};
  localparam constant_set_t SET_SKEW_LATE  = '{8'd96, 8'h30, 8'd12};
  localparam constant_set_t SET_SKEW_EARLY = '{8'd0,  8'h30, 8'd12};
  localparam constant_set_t SET_FULL_SCALE = '{8'd32, 8'h40, 8'd16};
  localparam constant_set_t SET_PILOT_ZERO = '{8'd40, 8'h60, 8'd0};
  localparam constant_set_t SET_PILOT_ONE  = '{8'd40, 8'h60, 8'd1};
  localparam constant_set_t SET_RESET_HELD = '{8'd44, 8'h28, 8'd13};

  // Noise means of the workload's last frame, from the table in its vectors' README.txt
  localparam logic [31:0] WORKLOAD_MEAN0 = 32'd39601;
  localparam logic [31:0] WORKLOAD_MEAN1 = 32'd39572;

  // Noise means of frame 3 of the defaults case, whose strongest cell is the last of the window
  localparam logic [31:0] CORNER_MEAN0 = 32'd7872;
  localparam logic [31:0] CORNER_MEAN1 = 32'd51;

  // ====================================================================
  // Clocks and resets
  // ====================================================================

  real  core_period = 0.889;
  real  ring_period = 10.0;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ring_rst_n  = 1'b0;
  int   cycle       = 0;

  // The high phase is rounded down to the picosecond, so the period stays exact.
  initial begin
    real high_phase;
    void'($value$plusargs("period_ns=%f", core_period));
    high_phase = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_phase) core_clk = 1'b1;
      #(high_phase) core_clk = 1'b0;
    end
  end

  initial begin
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // ====================================================================
  // Device under test
  // ====================================================================

  logic [31:0] sample_data  [2] = '{32'h0, 32'h0};
  logic        sample_valid [2] = '{1'b0, 1'b0};
  logic        sample_user  [2] = '{1'b0, 1'b0};
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready = 1'b1;
  logic [7:0]  ring_in_data  = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [7:0]  scan_out;

  konya_ddce dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s0_axis_tdata  (sample_data[0]),
    .s0_axis_tvalid (sample_valid[0]),
    .s0_axis_tuser  (sample_user[0]),
    .s1_axis_tdata  (sample_data[1]),
    .s1_axis_tvalid (sample_valid[1]),
    .s1_axis_tuser  (sample_user[1]),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Error reporting
  // ====================================================================

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [31:0] frame_memory  [MAX_FRAMES * FRAME_WORDS];
  logic [63:0] record_memory [MAX_FRAMES * RECORDS_PER_FRAME];

  task automatic load_case(input string name);
    $readmemh({"tb/vectors/", name, "/frames.hex"}, frame_memory);
    $readmemh({"tb/vectors/", name, "/records.hex"}, record_memory);
    if ($isunknown(frame_memory[0]) || $isunknown(record_memory[0])) begin
      fail({"vectors of case ", name, " are missing"});
    end
    $display("case %s loaded", name);
  endtask

  function automatic int last_window_sample(input int window_start);
    int start;
    start = (window_start > WINDOW_START_MAX) ? WINDOW_START_MAX : window_start;
    return ROWS * 63 + start + WINDOW_ROWS - 1;
  endfunction

  // ====================================================================
  // Antenna drivers
  // ====================================================================

  int      job_frame          [2][MAX_JOBS];
  int      job_start          [2][MAX_JOBS];
  int      job_length         [2][MAX_JOBS];
  int      job_window         [2][MAX_JOBS];
  int      first_sample_cycle [2][MAX_JOBS];
  realtime first_sample_time  [2][MAX_JOBS];
  int      last_window_cycle  [2][MAX_JOBS];
  int      job_count          [2] = '{0, 0};
  int      job_next           [2] = '{0, 0};
  int      job_active         [2] = '{-1, -1};
  int      sample_index       [2] = '{0, 0};
  int      rate_phase         [2] = '{0, 0};

  // A new job cuts short the one still running, as an upstream restart would.
  always @(negedge core_clk) begin
    for (int a = 0; a < 2; a++) begin
      int job;
      int word;

      if (job_next[a] < job_count[a] && cycle == job_start[a][job_next[a]]) begin
        job_active[a]   = job_next[a];
        job_next[a]     = job_next[a] + 1;
        sample_index[a] = 0;
        rate_phase[a]   = FRAME_CYCLES - FRAME_SAMPLES;
      end

      sample_valid[a] <= 1'b0;
      sample_user[a]  <= 1'b0;
      sample_data[a]  <= $urandom();

      job = job_active[a];
      if (job >= 0) begin
        rate_phase[a] = rate_phase[a] + FRAME_SAMPLES;
        if (rate_phase[a] >= FRAME_CYCLES) begin
          rate_phase[a]   = rate_phase[a] - FRAME_CYCLES;
          word            = job_frame[a][job] * FRAME_WORDS + a * FRAME_SAMPLES + sample_index[a];
          sample_valid[a] <= 1'b1;
          sample_user[a]  <= (sample_index[a] == 0);
          sample_data[a]  <= frame_memory[word];

          if (sample_index[a] == 0) begin
            first_sample_cycle[a][job] = cycle;
            first_sample_time[a][job]  = $realtime;
          end
          if (sample_index[a] == last_window_sample(job_window[a][job])) begin
            last_window_cycle[a][job] = cycle;
          end

          sample_index[a] = sample_index[a] + 1;
          if (sample_index[a] == job_length[a][job]) begin
            job_active[a] = -1;
          end
        end
      end
    end
  end

  function automatic int schedule_job(input int antenna, input int frame, input int start,
                                      input int window_start);
    int job;
    job = job_count[antenna];
    if (job >= MAX_JOBS) begin
      fail("too many frames scheduled");
      return 0;
    end
    job_frame[antenna][job]          = frame;
    job_start[antenna][job]          = start;
    job_length[antenna][job]         = FRAME_SAMPLES;
    job_window[antenna][job]         = window_start;
    first_sample_cycle[antenna][job] = -1;
    first_sample_time[antenna][job]  = 0.0;
    last_window_cycle[antenna][job]  = -1;
    job_count[antenna]               = job + 1;
    return job;
  endfunction

  // ====================================================================
  // Record sink and checker
  // ====================================================================

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_PULSE  = 2;

  int expected_frame [$];
  int expected_other [$];
  int expected_job0  [$];
  int expected_job1  [$];
  int record_position  = 0;
  int records_accepted = 0;
  int frames_matched   = 0;
  int frame_errors     = 0;
  int other_errors     = 0;
  int latency_max      = 0;
  int ready_mode       = READY_ALWAYS;
  int pulsed_record    = -1;
  int hold_at_record   = -1;
  bit hold_active      = 1'b0;
  bit checking         = 1'b0;
  logic [31:0] stall_state = 32'h9E37_79B9;

  // A frame whose constant set is not known in advance names a second
  // frame of vectors, and its eight records must all match one of the two.
  function automatic void expect_frame(input int frame, input int job0, input int job1,
                                       input int other = -1);
    expected_frame.push_back(frame);
    expected_other.push_back(other);
    expected_job0.push_back(job0);
    expected_job1.push_back(job1);
  endfunction

  function automatic void forget_frame();
    void'(expected_frame.pop_front());
    void'(expected_other.pop_front());
    void'(expected_job0.pop_front());
    void'(expected_job1.pop_front());
    record_position = 0;
    frame_errors    = 0;
    other_errors    = 0;
  endfunction

  // tready pattern
  always @(negedge core_clk) begin
    bit ready;
    ready = 1'b1;
    case (ready_mode)
      READY_RANDOM: begin
        stall_state = stall_state ^ (stall_state << 13);
        stall_state = stall_state ^ (stall_state >> 17);
        stall_state = stall_state ^ (stall_state << 5);
        ready       = (stall_state % 100) >= STALL_PERCENT;
      end
      READY_PULSE: begin
        if (m_axis_tvalid === 1'b1 && pulsed_record != records_accepted) begin
          ready         = 1'b0;
          pulsed_record = records_accepted;
        end
      end
      default: ready = 1'b1;
    endcase
    if (hold_at_record >= 0 && records_accepted == hold_at_record && m_axis_tvalid === 1'b1) begin
      hold_active    = 1'b1;
      hold_at_record = -1;
    end
    m_axis_tready <= ready && !hold_active;
  end

  // Record comparison
  always @(posedge core_clk) begin
    if (core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      if (expected_frame.size() == 0) begin
        fail($sformatf("unexpected record %016h", m_axis_tdata));
      end else begin
        int          frame;
        int          other;
        logic [63:0] expected;
        logic [63:0] alternative;
        int          latency;
        int          window_end;

        frame    = expected_frame[0];
        other    = expected_other[0];
        expected = record_memory[frame * RECORDS_PER_FRAME + record_position];
        if (other >= 0) begin
          alternative = record_memory[other * RECORDS_PER_FRAME + record_position];
          if ($isunknown(expected) || m_axis_tdata !== expected) begin
            frame_errors++;
          end
          if ($isunknown(alternative) || m_axis_tdata !== alternative) begin
            other_errors++;
          end
        end else if ($isunknown(expected) || m_axis_tdata !== expected) begin
          fail($sformatf("frame %0d record %0d is %016h, expected %016h",
                         frame, record_position, m_axis_tdata, expected));
          frame_errors++;
        end
        if (m_axis_tlast !== (record_position == RECORDS_PER_FRAME - 1)) begin
          fail($sformatf("frame %0d record %0d has tlast %b", frame, record_position, m_axis_tlast));
          frame_errors++;
        end

        record_position++;
        if (record_position == RECORDS_PER_FRAME && other >= 0) begin
          if (frame_errors != 0 && other_errors != 0) begin
            fail($sformatf("frame %0d matches neither its own vectors nor those of frame %0d",
                           frame, other));
          end else begin
            $display("frame %0d: records match the vectors of frame %0d",
                     frame, (frame_errors == 0) ? frame : other);
            frame_errors = 0;
          end
        end
        if (record_position == RECORDS_PER_FRAME) begin
          window_end = last_window_cycle[0][expected_job0[0]];
          if (last_window_cycle[1][expected_job1[0]] > window_end) begin
            window_end = last_window_cycle[1][expected_job1[0]];
          end
          latency = cycle - window_end;
          if (latency > latency_max) begin
            latency_max = latency;
          end
          if (frame_errors == 0) begin
            frames_matched++;
          end
          $display("frame %0d: %0d records, %0d errors, latency %0d cycles",
                   frame, RECORDS_PER_FRAME, frame_errors, latency);
          forget_frame();
        end
      end
      records_accepted++;
    end
  end

  // A waiting record must stay until taken, except across a core reset.
  logic        waiting_valid = 1'b0;
  logic [63:0] waiting_data;
  logic        waiting_last;
  int          core_reset_quiet = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_quiet <= core_reset_quiet + 1;
    end else if (core_reset_quiet > 0) begin
      core_reset_quiet <= (core_reset_quiet > 4) ? 4 : core_reset_quiet - 1;
    end

    if (checking && core_rst_n && core_reset_quiet == 0) begin
      if ($isunknown({m_axis_tvalid, m_axis_tlast})) begin
        fail("m_axis_tvalid or m_axis_tlast is unknown");
      end
      if (waiting_valid && !(m_axis_tvalid === 1'b1 && m_axis_tdata === waiting_data
                             && m_axis_tlast === waiting_last)) begin
        fail("a waiting record was changed or withdrawn");
      end
    end
    if (!core_rst_n && core_reset_quiet >= 3 && m_axis_tvalid !== 1'b0) begin
      fail("m_axis_tvalid is not low during the core reset");
    end

    waiting_valid <= core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b0;
    waiting_data  <= m_axis_tdata;
    waiting_last  <= m_axis_tlast;
  end

  // ====================================================================
  // Ring master
  // ====================================================================

  logic [7:0]  ring_run           [$];
  logic [23:0] ring_packet        [$];
  int          ring_packet_length [$];
  int          ring_reset_quiet   = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_quiet <= ring_reset_quiet + 1;
    end else if (ring_reset_quiet > 0) begin
      ring_reset_quiet <= 0;
    end

    if (checking && ring_rst_n && $isunknown(ring_out_valid)) begin
      fail("ring_out_valid is unknown");
    end
    if (!ring_rst_n && ring_reset_quiet >= 3 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is not low during the ring reset");
    end

    if (ring_out_valid === 1'b1) begin
      ring_run.push_back(ring_out_data);
    end else if (ring_run.size() != 0) begin
      logic [23:0] packet;
      packet = '0;
      for (int i = 0; i < 3 && i < ring_run.size(); i++) begin
        packet[23 - 8 * i -: 8] = ring_run[i];
      end
      ring_packet.push_back(packet);
      ring_packet_length.push_back(ring_run.size());
      ring_run.delete();
    end
  end

  task automatic ring_flush();
    ring_packet.delete();
    ring_packet_length.delete();
  endtask

  // Bytes go out from the top of the word down.
  task automatic ring_send_run(input logic [31:0] bytes, input int count);
    for (int i = count - 1; i >= 0; i--) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[8 * i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'($urandom());
  endtask

  task automatic ring_receive(output logic [23:0] packet, output int length);
    int waited;
    waited = 0;
    while (ring_packet.size() == 0 && waited < 24) begin
      @(posedge ring_clk);
      waited++;
    end
    if (ring_packet.size() == 0) begin
      packet = 'x;
      length = 0;
    end else begin
      packet = ring_packet.pop_front();
      length = ring_packet_length.pop_front();
    end
  endtask

  // Ring access with return check
  task automatic ring_access(input logic [7:0] hop, input bit write, input logic [6:0] register,
                             input logic [7:0] value, output logic [7:0] result);
    logic [23:0] packet;
    int          length;
    logic [7:0]  hop_back;

    if (ring_packet.size() != 0) begin
      fail("ring output without a request");
      ring_flush();
    end
    ring_send_run({8'h00, hop, write, register, value}, 3);
    ring_receive(packet, length);

    hop_back = (hop == HOP_TARGET || hop == HOP_RETURNED) ? HOP_RETURNED : hop - 8'd1;
    result   = packet[7:0];
    if (length != 3) begin
      fail($sformatf("ring access to %02h returned %0d bytes", register, length));
    end else if (packet[23:16] !== hop_back || packet[15:8] !== {write, register}) begin
      fail($sformatf("ring access to %02h returned header %04h", register, packet[23:8]));
    end else if ((write || hop != HOP_TARGET) && packet[7:0] !== value) begin
      fail($sformatf("ring access to %02h returned data %02h for %02h", register, packet[7:0], value));
    end
  endtask

  task automatic ring_write(input logic [6:0] register, input logic [7:0] value);
    logic [7:0] result;
    ring_access(HOP_TARGET, 1'b1, register, value, result);
  endtask

  task automatic ring_read(input logic [6:0] register, output logic [7:0] value);
    ring_access(HOP_TARGET, 1'b0, register, 8'h00, value);
  endtask

  // The DATA byte driven at the third falling edge is taken in at the next
  // rising edge and returned one cycle later, so the node samples the
  // register at the fourth rising edge after the start.
  task automatic ring_read_sampled(input logic [6:0] register, output logic [7:0] value,
                                   output realtime sampled);
    @(posedge ring_clk);
    sampled = $realtime + 4.0 * ring_period;
    ring_read(register, value);
  endtask

  task automatic ring_expect(input logic [6:0] register, input logic [7:0] expected, input string name);
    logic [7:0] value;
    ring_read(register, value);
    if (value !== expected) begin
      fail($sformatf("%s reads %02h, expected %02h", name, value, expected));
    end
  endtask

  task automatic ring_poll(input logic [6:0] register, input logic [7:0] mask, input logic [7:0] expected,
                           input string name);
    logic [7:0] value;
    for (int i = 0; i < 40; i++) begin
      ring_read(register, value);
      if ((value & mask) === expected) begin
        return;
      end
    end
    fail($sformatf("%s never seen, register %02h reads %02h", name, register, value));
  endtask

  task automatic stage_set(input constant_set_t set);
    ring_write(REG_WINDOW_START, set.window_start);
    ring_write(REG_THRESHOLD, set.threshold);
    ring_write(REG_PILOT_SCALE, set.pilot_scale);
    ring_expect(REG_WINDOW_START, set.window_start, "WINDOW_START");
    ring_expect(REG_THRESHOLD, set.threshold, "THRESHOLD");
    ring_expect(REG_PILOT_SCALE, set.pilot_scale, "PILOT_SCALE");
  endtask

  task automatic commit_set(input constant_set_t set);
    stage_set(set);
    ring_write(REG_COMMIT, 8'h01);
    ring_poll(REG_COMMIT, COMMIT_BUSY, 8'h00, "commit completion");
  endtask

  task automatic expect_defaults();
    ring_expect(REG_WINDOW_START, SET_DEFAULT.window_start, "WINDOW_START");
    ring_expect(REG_THRESHOLD, SET_DEFAULT.threshold, "THRESHOLD");
    ring_expect(REG_PILOT_SCALE, SET_DEFAULT.pilot_scale, "PILOT_SCALE");
  endtask

  // Status crosses from the core through a handshake, so it is read after a pause.
  task automatic expect_counters(input int frames, input int overruns, input int misaligned,
                                 input int incomplete);
    repeat (40) @(posedge ring_clk);
    ring_expect(REG_FRAME_COUNT, 8'(frames), "FRAME_COUNT");
    ring_expect(REG_OVERRUN_COUNT, 8'(overruns), "OVERRUN_COUNT");
    ring_expect(REG_MISALIGN_COUNT, 8'(misaligned), "MISALIGN_COUNT");
    ring_expect(REG_INCOMPLETE_COUNT, 8'(incomplete), "INCOMPLETE_COUNT");
  endtask

  task automatic expect_mean(input logic [6:0] register, input logic [31:0] expected, input string name);
    for (int i = 0; i < 4; i++) begin
      ring_expect(register + 7'(i), expected[8 * i +: 8], $sformatf("%s byte %0d", name, i));
    end
  endtask

  // ====================================================================
  // Sequencing helpers
  // ====================================================================

  task automatic set_core_reset(input logic level);
    @(negedge core_clk);
    core_rst_n = level;
  endtask

  task automatic set_ring_reset(input logic level);
    @(negedge ring_clk);
    ring_rst_n = level;
  endtask

  task automatic wait_cycle(input int target);
    while (cycle < target) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_records(input int limit);
    while (expected_frame.size() != 0 && cycle < limit) begin
      @(posedge core_clk);
    end
    if (expected_frame.size() != 0) begin
      fail($sformatf("%0d frames still expected, the next is frame %0d at record %0d",
                     expected_frame.size(), expected_frame[0], record_position));
    end
  endtask

  task automatic wait_hold(input int limit);
    while (!hold_active && cycle < limit) begin
      @(posedge core_clk);
    end
    if (!hold_active) begin
      fail("the record to stall at never came");
    end
  endtask

  // Power-up and constants
  task automatic bring_up(input constant_set_t set);
    logic [7:0] result;

    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    set_ring_reset(1'b1);
    set_core_reset(1'b1);
    repeat (4) @(posedge ring_clk);
    ring_flush();
    checking = 1'b1;

    expect_defaults();
    ring_poll(REG_COMMIT, COMMIT_BUSY | CORE_VALID, CORE_VALID, "core constants valid");
    ring_expect(REG_UNUSED, 8'h00, "unused address");

    ring_access(8'h02, 1'b1, REG_THRESHOLD, 8'h11, result);
    ring_access(HOP_RETURNED, 1'b1, REG_THRESHOLD, 8'h22, result);
    ring_expect(REG_THRESHOLD, SET_DEFAULT.threshold, "THRESHOLD after passing packets");

    if (set != SET_DEFAULT) begin
      commit_set(set);
    end
  endtask

  function automatic void schedule_pair(input int frame, input int start0, input int start1,
                                        input int window_start, input bit expected,
                                        input int other = -1);
    int job0;
    int job1;
    job0 = schedule_job(0, frame, start0, window_start);
    job1 = schedule_job(1, frame, start1, window_start);
    if (expected) begin
      expect_frame(frame, job0, job1, other);
    end
  endfunction

  task automatic finish_run();
    repeat (400) @(posedge core_clk);
    if (m_axis_tvalid !== 1'b0) begin
      fail("a record is still offered at the end");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  endtask

  // ====================================================================
  // Runs
  // ====================================================================

  // Six frames back to back, unstalled, stalled at random or pulsed at each record
  task automatic run_workload(input int frames, input int mode);
    int t0;
    int window;
    int spacing;

    load_case("workload");
    bring_up(SET_WORKLOAD);
    ready_mode = mode;
    window     = int'(SET_WORKLOAD.window_start);
    t0         = cycle + 20;
    for (int f = 0; f < frames; f++) begin
      schedule_pair(f, t0 + f * FRAME_CYCLES, t0 + f * FRAME_CYCLES, window, 1'b1);
    end
    wait_records(t0 + frames * FRAME_CYCLES + 2 * LATENCY_LIMIT);
    expect_counters(frames, 0, 0, 0);
    if (frames == WORKLOAD_FRAMES) begin
      expect_mean(REG_NOISE_MEAN0, WORKLOAD_MEAN0, "NOISE_MEAN0");
      expect_mean(REG_NOISE_MEAN1, WORKLOAD_MEAN1, "NOISE_MEAN1");
    end

    spacing = 0;
    for (int f = 1; f < frames; f++) begin
      for (int a = 0; a < 2; a++) begin
        if (first_sample_cycle[a][f] - first_sample_cycle[a][f - 1] > spacing) begin
          spacing = first_sample_cycle[a][f] - first_sample_cycle[a][f - 1];
        end
      end
    end
    if (spacing > FRAME_CYCLES) begin
      fail($sformatf("frames were driven %0d cycles apart", spacing));
    end
    if (mode == READY_ALWAYS && latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
    end
    if (mode == READY_ALWAYS && error_count == 0 && frames_matched == frames) begin
      $display("FIGURE frame_cycles %0d", spacing);
      $display("FIGURE latency_cycles %0d", latency_max);
    end
  endtask

  // Core reset after five records of frame 0, frame 2 in the first cycle
  // after it, then a second core reset with a ring reset and a commit in it
  task automatic run_core_reset();
    int         t0;
    int         t6;
    int         release_cycle;
    int         first_cycle;
    int         window;
    realtime    release_time;
    realtime    status_deadline;
    realtime    sampled;
    logic [7:0] value;

    load_case("workload");
    bring_up(SET_WORKLOAD);
    window = int'(SET_WORKLOAD.window_start);
    t0     = cycle + 20;
    schedule_pair(0, t0, t0, window, 1'b1);
    schedule_pair(1, t0 + FRAME_CYCLES, t0 + FRAME_CYCLES, window, 1'b0);

    while (records_accepted < 5 && cycle < t0 + FRAME_CYCLES + LATENCY_LIMIT) begin
      @(posedge core_clk);
    end
    if (records_accepted != 5) begin
      fail("frame 0 did not send five records");
    end
    set_core_reset(1'b0);

    // The receiver is reset with the core, so the torn frame is forgotten.
    forget_frame();

    // The first cycle after the reset begins at the second edge after the pin rises.
    release_cycle = cycle + 12;
    first_cycle   = release_cycle + 2;
    schedule_pair(2, first_cycle, first_cycle, window, 1'b0);
    schedule_pair(3, first_cycle + FRAME_CYCLES, first_cycle + FRAME_CYCLES, window, 1'b1);
    wait_cycle(release_cycle);
    core_rst_n   = 1'b1;
    release_time = $realtime;

    // Status before the first transfer after the reset
    status_deadline = release_time + 65.0 * core_period + 2.0 * ring_period;
    #(status_deadline - 5.0 * ring_period - $realtime);
    ring_read_sampled(REG_FRAME_COUNT, value, sampled);
    if (sampled > status_deadline) begin
      fail($sformatf("FRAME_COUNT sampled %.1f ns after the core reset, later than %.1f ns",
                     sampled - release_time, status_deadline - release_time));
    end else if (value !== 8'd1) begin
      fail($sformatf("FRAME_COUNT reads %02h %.1f ns after the core reset, expected 01 from before it",
                     value, sampled - release_time));
    end

    ring_poll(REG_COMMIT, COMMIT_BUSY | CORE_VALID, CORE_VALID, "core constants valid after the core reset");
    expect_counters(0, 0, 0, 0);
    wait_records(first_cycle + 2 * FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(1, 0, 0, 0);

    // A ring reset while the core is held in reset clears the status
    // registers, and no status transfer can refill them before the core is
    // released.
    set_core_reset(1'b0);
    repeat (4) @(posedge ring_clk);
    set_ring_reset(1'b0);
    repeat (4) @(posedge ring_clk);
    set_ring_reset(1'b1);
    repeat (4) @(posedge ring_clk);
    ring_flush();
    expect_counters(0, 0, 0, 0);
    expect_mean(REG_NOISE_MEAN0, 32'd0, "NOISE_MEAN0 with the core held in reset");
    expect_mean(REG_NOISE_MEAN1, 32'd0, "NOISE_MEAN1 with the core held in reset");

    // The first COMMIT is offered to a core held in reset, so the second
    // stays pending behind it, and the core ends with the new set.
    stage_set(SET_RESET_HELD);
    ring_write(REG_COMMIT, 8'h01);
    ring_write(REG_COMMIT, 8'h01);
    ring_expect(REG_COMMIT, COMMIT_BUSY, "COMMIT while the core is held in reset");
    set_core_reset(1'b1);

    ring_poll(REG_COMMIT, COMMIT_BUSY | CORE_VALID, CORE_VALID, "core constants valid after the second core reset");
    expect_counters(0, 0, 0, 0);
    expect_mean(REG_NOISE_MEAN0, 32'd0, "NOISE_MEAN0 after the core reset");
    expect_mean(REG_NOISE_MEAN1, 32'd0, "NOISE_MEAN1 after the core reset");

    t6 = cycle + 20;
    schedule_pair(6, t6, t6, int'(SET_RESET_HELD.window_start), 1'b1);
    wait_records(t6 + FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(1, 0, 0, 0);
  endtask

  // Ring reset during a write, and a read that starts in the first cycle after it
  task automatic run_ring_reset();
    int         t0;
    int         window;
    logic [23:0] packet;
    int         length;

    load_case("workload");
    bring_up(SET_WORKLOAD);
    window = int'(SET_WORKLOAD.window_start);
    t0     = cycle + 20;
    schedule_pair(0, t0, t0, window, 1'b1);
    schedule_pair(1, t0 + FRAME_CYCLES, t0 + FRAME_CYCLES, window, 1'b1);
    wait_cycle(t0 + 3000);

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = HOP_TARGET;
    @(negedge ring_clk);
    ring_in_data  = {1'b1, REG_THRESHOLD};
    @(negedge ring_clk);
    ring_in_data  = 8'h99;
    ring_rst_n    = 1'b0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (5) @(negedge ring_clk);
    ring_flush();

    ring_rst_n    = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = HOP_TARGET;
    @(negedge ring_clk);
    ring_in_data  = {1'b0, REG_THRESHOLD};
    @(negedge ring_clk);
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    repeat (12) @(posedge ring_clk);
    if (ring_packet.size() != 0) begin
      fail($sformatf("a packet begun in the first cycle after the ring reset came back as %0d bytes %06h",
                     ring_packet_length[0], ring_packet[0]));
      ring_flush();
    end

    expect_defaults();
    ring_poll(REG_COMMIT, COMMIT_BUSY | CORE_VALID, CORE_VALID, "core constants valid after the ring reset");

    // Runs of four and two bytes are forwarded whole and write nothing.
    ring_send_run({HOP_TARGET, 1'b1, REG_THRESHOLD, 8'h55, 8'h66}, 4);
    ring_receive(packet, length);
    if (length != 4 || packet[23:16] !== HOP_RETURNED) begin
      fail($sformatf("a four-byte run came back as %0d bytes, header %02h", length, packet[23:16]));
    end
    ring_send_run({16'h0000, HOP_TARGET, 1'b1, REG_THRESHOLD}, 2);
    ring_receive(packet, length);
    if (length != 2 || packet[23:16] !== HOP_RETURNED) begin
      fail($sformatf("a two-byte run came back as %0d bytes, header %02h", length, packet[23:16]));
    end
    ring_expect(REG_THRESHOLD, SET_DEFAULT.threshold, "THRESHOLD after short and long runs");

    wait_records(t0 + 2 * FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(2, 0, 0, 0);
  endtask

  // Both resets overlapping in mid-traffic, with no commit after them
  task automatic run_dual_reset(input bit core_first);
    int t0;
    int t1;
    int window;

    load_case("defaults");
    bring_up(SET_WORKLOAD);
    t0 = cycle + 20;
    schedule_pair(0, t0, t0, int'(SET_WORKLOAD.window_start), 1'b0);
    wait_cycle(t0 + 3000);

    if (core_first) begin
      set_core_reset(1'b0);
      repeat (2) @(posedge ring_clk);
      set_ring_reset(1'b0);
      repeat (3) @(posedge ring_clk);
      set_core_reset(1'b1);
      repeat (3) @(posedge ring_clk);
      set_ring_reset(1'b1);
    end else begin
      set_ring_reset(1'b0);
      repeat (2) @(posedge ring_clk);
      set_core_reset(1'b0);
      repeat (3) @(posedge ring_clk);
      set_ring_reset(1'b1);
      repeat (3) @(posedge ring_clk);
      set_core_reset(1'b1);
    end

    // A packet that began in the first ring cycle after the reset would be ignored.
    repeat (4) @(posedge ring_clk);
    ring_flush();

    ring_poll(REG_COMMIT, COMMIT_BUSY | CORE_VALID, CORE_VALID, "core constants valid after both resets");
    expect_defaults();

    window = int'(SET_DEFAULT.window_start);
    t1     = cycle + 20;
    schedule_pair(1, t1, t1, window, 1'b1);
    schedule_pair(2, t1 + FRAME_CYCLES, t1 + FRAME_CYCLES, window, 1'b1);
    schedule_pair(3, t1 + 2 * FRAME_CYCLES, t1 + 2 * FRAME_CYCLES, window, 1'b1);
    wait_records(t1 + 3 * FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(3, 0, 0, 0);
    expect_mean(REG_NOISE_MEAN0, CORNER_MEAN0, "NOISE_MEAN0");
    expect_mean(REG_NOISE_MEAN1, CORNER_MEAN1, "NOISE_MEAN1");
  endtask

  // Set B committed during frame 0, set C while antenna 1 of frame 0 is
  // held, then pilot scales 0 and 1 for frames 3 and 4
  task automatic run_commit();
    int t0;

    load_case("commit");
    bring_up(SET_WORKLOAD);
    t0 = cycle + 20;
    schedule_pair(0, t0, t0, int'(SET_WORKLOAD.window_start), 1'b1);
    schedule_pair(1, t0 + FRAME_CYCLES, t0 + FRAME_CYCLES, int'(SET_COMMIT_B.window_start), 1'b1);
    schedule_pair(2, t0 + 2 * FRAME_CYCLES, t0 + 2 * FRAME_CYCLES, int'(SET_COMMIT_C.window_start), 1'b1);
    schedule_pair(3, t0 + 3 * FRAME_CYCLES, t0 + 3 * FRAME_CYCLES, int'(SET_PILOT_ZERO.window_start), 1'b1);
    schedule_pair(4, t0 + 4 * FRAME_CYCLES, t0 + 4 * FRAME_CYCLES, int'(SET_PILOT_ONE.window_start), 1'b1);
    hold_at_record = 4;

    wait_cycle(t0 + 4000);
    commit_set(SET_COMMIT_B);
    if (cycle >= t0 + FRAME_CYCLES) begin
      fail("set B was not active before frame 1 opened");
    end

    wait_hold(t0 + FRAME_CYCLES + LATENCY_LIMIT);
    ring_write(REG_PILOT_SCALE, SET_COMMIT_C.pilot_scale);
    ring_write(REG_COMMIT, 8'h01);
    ring_poll(REG_COMMIT, COMMIT_BUSY, 8'h00, "commit completion");
    if (cycle >= t0 + 2 * FRAME_CYCLES) begin
      fail("set C was not active before frame 2 opened");
    end
    hold_active = 1'b0;

    // Pilot scales 0 and 1
    wait_cycle(t0 + 2 * FRAME_CYCLES + 200);
    commit_set(SET_PILOT_ZERO);
    if (cycle >= t0 + 3 * FRAME_CYCLES) begin
      fail("pilot scale 0 was not active before frame 3 opened");
    end
    wait_cycle(t0 + 3 * FRAME_CYCLES + 200);
    commit_set(SET_PILOT_ONE);
    if (cycle >= t0 + 4 * FRAME_CYCLES) begin
      fail("pilot scale 1 was not active before frame 4 opened");
    end

    wait_records(t0 + 5 * FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(5, 0, 0, 0);
  endtask

  // Antenna 1 silent for frame 0 and 17 cycles late for frame 2, 16 late for
  // frame 3, antenna 0 cut short in frame 4, then lone tusers
  task automatic run_misalign();
    int         t0;
    int         t3;
    int         t4;
    int         t5;
    int         lone;
    int         window;
    int         job;
    int         first_lone;
    int         newest;
    realtime    sampled;
    logic [7:0] value;

    load_case("workload");
    bring_up(SET_WORKLOAD);
    window = int'(SET_WORKLOAD.window_start);
    t0     = cycle + 20;
    t3     = t0 + 3 * FRAME_CYCLES + 2 * SKEW_LIMIT;
    t4     = t3 + FRAME_CYCLES + 2 * SKEW_LIMIT;
    job    = schedule_job(0, 0, t0, window);
    schedule_pair(1, t0 + FRAME_CYCLES, t0 + FRAME_CYCLES, window, 1'b1);
    schedule_pair(2, t0 + 2 * FRAME_CYCLES, t0 + 2 * FRAME_CYCLES + SKEW_LIMIT + 1, window, 1'b0);
    schedule_pair(3, t3, t3 + SKEW_LIMIT, window, 1'b1);

    // Antenna 0 stops 6,000 samples into frame 4, before its window is
    // full. A lone tuser on antenna 1 takes the other parity and times out,
    // which gives that parity back. A second lone tuser takes it again, and
    // frame 5 comes 8 cycles later on both antennas, so antenna 1 closes
    // that pair and frame 5 opens on the parity that frame 4 holds until
    // antenna 0's tuser drops it in the same cycle.
    job = schedule_job(0, 4, t4, window);
    job_length[0][job] = 6000;
    void'(schedule_job(1, 4, t4, window));
    job = schedule_job(1, 0, t4 + FRAME_CYCLES + 2 * SKEW_LIMIT, window);
    job_length[1][job] = 1;
    t5 = t4 + FRAME_CYCLES + 4 * SKEW_LIMIT;
    job = schedule_job(1, 0, t5 - SKEW_LIMIT / 2, window);
    job_length[1][job] = 1;
    schedule_pair(5, t5, t5, window, 1'b1);

    wait_cycle(t0 + 1000);
    expect_counters(0, 0, 1, 0);

    // Frame 2's unpaired pair gives its parity back, so the late tuser opens
    // a pair of its own on the free bank set and times out too: two
    // misaligned tusers and no overrun. The two lone tusers before frame 5
    // count once each. Frame 4 is dropped as incomplete, not counted as an
    // overrun of frame 5.
    wait_records(t5 + FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(3, 0, 5, 1);

    // Lone tusers on an idle engine, until MISALIGN_COUNT reaches 64
    lone       = cycle + 20;
    first_lone = job_count[0];
    for (int i = 0; i < LONE_TUSERS; i++) begin
      job = schedule_job(0, 0, lone + 2 * SKEW_LIMIT * i, window);
      job_length[0][job] = 1;
    end

    // A count read while they run must be older than three ring_clk
    // cycles. Each advance is taken 16 cycles after its tuser, a little
    // before the 17th cycle in which it is due.
    while (cycle < lone + 2 * SKEW_LIMIT * LONE_TUSERS + 2 * SKEW_LIMIT) begin
      ring_read_sampled(REG_MISALIGN_COUNT, value, sampled);
      newest = 5;
      for (int j = first_lone; j < job_count[0]; j++) begin
        if (first_sample_cycle[0][j] >= 0
            && first_sample_time[0][j] + 16.0 * core_period < sampled - 3.0 * ring_period) begin
          newest++;
        end
      end
      if (value > 8'(newest)) begin
        fail($sformatf("MISALIGN_COUNT reads %0d, newer than the %0d due three ring_clk cycles before",
                       value, newest));
      end
    end
    expect_counters(3, 0, 5 + LONE_TUSERS, 1);
  endtask

  // Antenna 1 ten cycles behind with w = 96, then sixteen behind while the
  // copy of w = 0 comes between the two tusers, then ten cycles ahead
  task automatic run_skew();
    int          t0;
    int          t1;
    int          t2;
    int          late;
    int          early;
    logic [23:0] packet;
    int          length;

    load_case("skew");
    bring_up(SET_SKEW_LATE);
    late  = int'(SET_SKEW_LATE.window_start);
    early = int'(SET_SKEW_EARLY.window_start);
    t0    = cycle + 20;
    schedule_pair(0, t0, t0 + 10, late, 1'b1);
    schedule_pair(1, t0 + FRAME_CYCLES, t0 + FRAME_CYCLES + 10, late, 1'b1);

    wait_cycle(t0 + FRAME_CYCLES + 500);
    stage_set(SET_SKEW_EARLY);

    // A pair that opens before the copy keeps w = 96 on both antennas and
    // gives frame 4's records. One that opens after it takes w = 0 on both
    // and gives frame 5's null records, because rows 0 to 31 of frame 4 are
    // zero. A mix of the two fails.
    wait_cycle(t0 + 2 * FRAME_CYCLES + 20 - COPY_LEAD);
    ring_send_run({8'h00, HOP_TARGET, 1'b1, REG_COMMIT, 8'h01}, 3);
    t1 = cycle + COPY_LEAD;
    schedule_pair(4, t1, t1 + SKEW_LIMIT, late, 1'b1, 5);
    ring_receive(packet, length);
    if (length != 3 || packet[23:8] !== {HOP_RETURNED, 1'b1, REG_COMMIT}) begin
      fail($sformatf("COMMIT write came back as %0d bytes %06h", length, packet));
    end
    ring_poll(REG_COMMIT, COMMIT_BUSY, 8'h00, "commit completion");

    t2 = t1 + FRAME_CYCLES + 2 * SKEW_LIMIT;
    schedule_pair(2, t2, t2 - 10, early, 1'b1);
    schedule_pair(3, t2 + FRAME_CYCLES, t2 + FRAME_CYCLES - 10, early, 1'b1);
    wait_records(t2 + 2 * FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(5, 0, 0, 0);
  endtask

  // tready held low from frame 0's first record until frame 2 has opened
  task automatic run_overrun();
    int t0;
    int window;

    load_case("workload");
    bring_up(SET_WORKLOAD);
    window = int'(SET_WORKLOAD.window_start);
    t0     = cycle + 20;
    schedule_pair(0, t0, t0, window, 1'b1);
    schedule_pair(1, t0 + FRAME_CYCLES, t0 + FRAME_CYCLES, window, 1'b1);
    schedule_pair(2, t0 + 2 * FRAME_CYCLES, t0 + 2 * FRAME_CYCLES, window, 1'b0);
    schedule_pair(3, t0 + 3 * FRAME_CYCLES, t0 + 3 * FRAME_CYCLES, window, 1'b1);
    hold_at_record = 0;

    wait_hold(t0 + 2 * FRAME_CYCLES);
    wait_cycle(t0 + 2 * FRAME_CYCLES + 200);
    hold_active = 1'b0;
    wait_records(t0 + 4 * FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(3, 1, 0, 0);
  endtask

  // Clipped full-scale tone, then a frame saturated to -32768
  task automatic run_full_scale();
    int t0;
    int window;

    load_case("full_scale");
    bring_up(SET_FULL_SCALE);
    window = int'(SET_FULL_SCALE.window_start);
    t0     = cycle + 20;
    schedule_pair(0, t0, t0, window, 1'b1);
    schedule_pair(1, t0 + FRAME_CYCLES, t0 + FRAME_CYCLES, window, 1'b1);
    wait_records(t0 + 2 * FRAME_CYCLES + LATENCY_LIMIT);
    expect_counters(2, 0, 0, 0);
  endtask

  // ====================================================================
  // Run selection and watchdog
  // ====================================================================

  initial begin
    string test;
    string first;
    int    seed;

    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("first=%s", first)) begin
      first = "core";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      stall_state = 32'h9E37_79B9 ^ seed;
    end
    $display("run %s, core_clk %.3f ns", test, core_period);

    case (test)
      "workload":    run_workload(WORKLOAD_FRAMES, READY_ALWAYS);
      "stall":       run_workload(WORKLOAD_FRAMES, READY_RANDOM);
      "ready_pulse": run_workload(2, READY_PULSE);
      "core_reset":  run_core_reset();
      "ring_reset":  run_ring_reset();
      "dual_reset":  run_dual_reset(first == "core");
      "commit":      run_commit();
      "misalign":    run_misalign();
      "skew":        run_skew();
      "overrun":     run_overrun();
      "full_scale":  run_full_scale();
      default:       fail({"no run named ", test});
    endcase
    finish_run();
  end

  always @(posedge core_clk) begin
    if (cycle >= WATCHDOG_CYCLES) begin
      $display("ERROR watchdog at cycle %0d", cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

endmodule
