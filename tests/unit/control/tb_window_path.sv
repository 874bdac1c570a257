// ----------------------------------------------------------------------
// tb_window_path.sv: capture, window buffer and reader unit test
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_window_path;

  localparam int SAMPLES = 8192;
  localparam int FRAMES  = 3;

  // ==================================================================
  // Clock, reset and enable
  // ==================================================================

  logic clk = 1'b0;
  logic reset;
  logic pipe_en;
  logic stall_mode;

  always #0.5 clk = ~clk;

  // ==================================================================
  // Device under test
  // ==================================================================

  logic [31:0]  tdata  [0:1];
  logic         tvalid [0:1];
  logic         tuser  [0:1];
  logic [1:0]   tuser_event;
  logic         frame_parity;
  logic [6:0]   frame_window_start;

  logic         wr_en     [0:1];
  logic         wr_parity [0:1];
  logic [8:0]   wr_addr   [0:1];
  logic [127:0] wr_data   [0:1];
  logic [1:0]   window_done;
  logic [1:0]   capturing;

  ddce_capture u_capture_0 (
    .clk               (clk),
    .reset             (reset),
    .s_tdata           (tdata[0]),
    .s_tvalid          (tvalid[0]),
    .s_tuser           (tuser[0]),
    .tuser_event       (tuser_event[0]),
    .open              (tuser_event[0]),
    .open_parity       (frame_parity),
    .open_window_start (frame_window_start),
    .stop              (1'b0),
    .wr_en             (wr_en[0]),
    .wr_parity         (wr_parity[0]),
    .wr_addr           (wr_addr[0]),
    .wr_data           (wr_data[0]),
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
    .open              (tuser_event[1]),
    .open_parity       (frame_parity),
    .open_window_start (frame_window_start),
    .stop              (1'b0),
    .wr_en             (wr_en[1]),
    .wr_parity         (wr_parity[1]),
    .wr_addr           (wr_addr[1]),
    .wr_data           (wr_data[1]),
    .window_done       (window_done[1]),
    .capturing         (capturing[1])
  );

  logic        start;
  logic        start_parity;
  logic        fft_req_valid;
  logic        fft_req_antenna;
  logic        fft_req_parity;
  logic [8:0]  fft_req_addr;
  logic [1:0]  fft_req_sample;
  logic [12:0] fft_req_tag;
  logic [1:0]  done_reading;

  ddce_fft_reader u_fft_reader (
    .clk             (clk),
    .reset           (reset),
    .pipe_en         (pipe_en),
    .scan_en         (1'b0),
    .start           (start),
    .start_parity    (start_parity),
    .fft_req_valid   (fft_req_valid),
    .fft_req_antenna (fft_req_antenna),
    .fft_req_parity  (fft_req_parity),
    .fft_req_addr    (fft_req_addr),
    .fft_req_sample  (fft_req_sample),
    .fft_req_tag     (fft_req_tag),
    .done_reading    (done_reading)
  );

  logic        ref_req_valid;
  logic        ref_req_antenna;
  logic        ref_req_parity;
  logic [8:0]  ref_req_addr;
  logic [1:0]  ref_req_sample;
  logic [15:0] ref_req_tag;
  logic        fft_rsp_valid;
  logic [31:0] fft_rsp_data;
  logic [12:0] fft_rsp_tag;
  logic        ref_rsp_valid;
  logic [31:0] ref_rsp_data;
  logic [15:0] ref_rsp_tag;

  ddce_window_buffer #(
    .FFT_TAG_WIDTH (13),
    .REF_TAG_WIDTH (16)
  ) u_window_buffer (
    .clk             (clk),
    .reset           (reset),
    .pipe_en         (pipe_en),
    .scan_en         (1'b0),
    .wr0_en          (wr_en[0]),
    .wr0_parity      (wr_parity[0]),
    .wr0_addr        (wr_addr[0]),
    .wr0_data        (wr_data[0]),
    .wr1_en          (wr_en[1]),
    .wr1_parity      (wr_parity[1]),
    .wr1_addr        (wr_addr[1]),
    .wr1_data        (wr_data[1]),
    .fft_req_valid   (fft_req_valid),
    .fft_req_antenna (fft_req_antenna),
    .fft_req_parity  (fft_req_parity),
    .fft_req_addr    (fft_req_addr),
    .fft_req_sample  (fft_req_sample),
    .fft_req_tag     (fft_req_tag),
    .fft_rsp_valid   (fft_rsp_valid),
    .fft_rsp_data    (fft_rsp_data),
    .fft_rsp_tag     (fft_rsp_tag),
    .ref_req_valid   (ref_req_valid),
    .ref_req_antenna (ref_req_antenna),
    .ref_req_parity  (ref_req_parity),
    .ref_req_addr    (ref_req_addr),
    .ref_req_sample  (ref_req_sample),
    .ref_req_tag     (ref_req_tag),
    .ref_rsp_valid   (ref_rsp_valid),
    .ref_rsp_data    (ref_rsp_data),
    .ref_rsp_tag     (ref_rsp_tag)
  );

  // ==================================================================
  // Frame data
  // ==================================================================

  logic [31:0] frames        [0:FRAMES-1][0:1][0:SAMPLES-1];
  int          window_starts [0:FRAMES-1] = '{0, 37, 96};
  int          errors = 0;

  function automatic logic [15:0] clip(input logic [15:0] value);
    return (value == 16'h8000) ? 16'h8001 : value;
  endfunction

  function automatic logic [31:0] window_sample(input int f, input int a, input int k, input int j);
    logic [31:0] raw;
    raw = frames[f][a][128 * k + window_starts[f] + j];
    return {clip(raw[31:16]), clip(raw[15:0])};
  endfunction

  function automatic logic [127:0] bank_word(input int idx, input int addr);
    case (idx)
      0:       return u_window_buffer.u_bank_0.u_ram.mem[addr];
      1:       return u_window_buffer.u_bank_1.u_ram.mem[addr];
      2:       return u_window_buffer.u_bank_2.u_ram.mem[addr];
      3:       return u_window_buffer.u_bank_3.u_ram.mem[addr];
      4:       return u_window_buffer.u_bank_4.u_ram.mem[addr];
      5:       return u_window_buffer.u_bank_5.u_ram.mem[addr];
      6:       return u_window_buffer.u_bank_6.u_ram.mem[addr];
      default: return u_window_buffer.u_bank_7.u_ram.mem[addr];
    endcase
  endfunction

  initial begin
    for (int f = 0; f < FRAMES; f++) begin
      for (int a = 0; a < 2; a++) begin
        for (int n = 0; n < SAMPLES; n++) begin
          frames[f][a][n] = $urandom;
          case ($urandom_range(31))
            0:       frames[f][a][n][15:0]  = 16'h8000;
            1:       frames[f][a][n][31:16] = 16'h8000;
            2:       frames[f][a][n]        = 32'h80008000;
            default: ;
          endcase
        end
      end
    end
  end

  // ==================================================================
  // Sample streams
  // ==================================================================

  task automatic send_frame(input int a, input int f, input int delay);
    repeat (delay) @(negedge clk);
    for (int n = 0; n < SAMPLES; n++) begin
      @(negedge clk);
      while ($urandom_range(9) == 0) begin
        tvalid[a] = 1'b0;
        tuser[a]  = 1'b0;
        tdata[a]  = $urandom;
        @(negedge clk);
      end
      tvalid[a] = 1'b1;
      tuser[a]  = (n == 0);
      tdata[a]  = frames[f][a][n];
    end
    @(negedge clk);
    tvalid[a] = 1'b0;
    tuser[a]  = 1'b0;
  endtask

  task automatic capture_frame(input int f, input int skew);
    frame_parity       = f[0];
    frame_window_start = 7'(window_starts[f]);
    fork
      send_frame(0, f, (skew < 0) ? -skew : 0);
      send_frame(1, f, (skew > 0) ? skew : 0);
    join
    repeat (4) @(negedge clk);
  endtask

  task automatic check_banks(input int f);
    int mismatches;
    mismatches = 0;
    for (int a = 0; a < 2; a++) begin
      for (int k = 0; k < 64; k++) begin
        for (int g = 0; g < 8; g++) begin
          logic [127:0] expected;
          logic [127:0] stored;
          expected = {window_sample(f, a, k, 4 * g + 3), window_sample(f, a, k, 4 * g + 2),
                      window_sample(f, a, k, 4 * g + 1), window_sample(f, a, k, 4 * g)};
          stored   = bank_word(4 * a + 2 * f[0] + k / 32, 8 * (k % 32) + g);
          if (stored !== expected) begin
            mismatches++;
            if (mismatches <= 5) begin
              $display("ERROR frame %0d antenna %0d slot %0d group %0d: stored %h expected %h",
                       f, a, k, g, stored, expected);
            end
          end
        end
      end
    end
    $display("frame %0d (w = %0d): %0d of 1024 words differ", f, window_starts[f], mismatches);
    errors += mismatches;
  endtask

  // ==================================================================
  // Readers
  // ==================================================================

  // Both requesters and the response checks act like gated registers: they
  // move on only after an edge that pipe_en enabled.
  logic        read_active;
  int          read_frame;
  int          fft_index;
  int          fft_expected_k;
  logic        fft_k_known;
  int          ref_issued;
  int          ref_received;
  logic [31:0] ref_expected [0:65535];
  logic        edge_enabled;
  int          enabled_edges;
  logic        start_request;

  initial begin
    read_active    = 1'b0;
    fft_k_known    = 1'b0;
    edge_enabled   = 1'b0;
    enabled_edges  = 0;
    start          = 1'b0;
    start_request  = 1'b0;
    start_parity   = 1'b0;
    ref_req_valid  = 1'b0;
    ref_req_tag    = '0;
    pipe_en        = 1'b1;
    stall_mode     = 1'b0;
  end

  always @(negedge clk) begin
    if (reset) begin
      enabled_edges = 0;
    end

    if (!reset & edge_enabled) begin
      enabled_edges++;

      // The slot count restarts with reset, so the stages that still
      // hold tags from the reset cycles are not compared.
      if (fft_k_known && enabled_edges > 4 && (int'(fft_rsp_tag[5:0]) != fft_expected_k)) begin
        $display("ERROR fft slot sequence broken: got %0d expected %0d", fft_rsp_tag[5:0], fft_expected_k);
        errors++;
      end
      fft_k_known    = 1'b1;
      fft_expected_k = (int'(fft_rsp_tag[5:0]) + 1) % 64;

      if (fft_rsp_valid) begin
        int          antenna;
        int          row;
        int          k;
        logic [31:0] expected;
        antenna  = fft_index / 2048;
        row      = (fft_index / 64) % 32;
        k        = fft_index % 64;
        expected = window_sample(read_frame, antenna, k, row);
        if (!read_active || fft_rsp_tag != {1'b1, 1'(antenna), 5'(row), 6'(k)} || fft_rsp_data !== expected) begin
          if (errors < 10) begin
            $display("ERROR fft read %0d: tag %h data %h, expected antenna %0d row %0d slot %0d data %h",
                     fft_index, fft_rsp_tag, fft_rsp_data, antenna, row, k, expected);
          end
          errors++;
        end
        fft_index++;
      end

      if (ref_rsp_valid) begin
        if (int'(ref_rsp_tag) != ref_received % 65536 || ref_rsp_data !== ref_expected[ref_rsp_tag]) begin
          if (errors < 10) begin
            $display("ERROR ref read %0d: tag %0d data %h expected %h",
                     ref_received, ref_rsp_tag, ref_rsp_data, ref_expected[ref_received % 65536]);
          end
          errors++;
        end
        ref_received++;
      end

      start = 1'b0;

      ref_req_valid = 1'b0;
      if (read_active && fft_index < 4096 && $urandom_range(4) != 0) begin
        int antenna;
        int row;
        int k;
        antenna         = fft_req_valid ? 1 - int'(fft_req_antenna) : $urandom_range(1);
        row             = $urandom_range(31);
        k               = $urandom_range(63);
        ref_req_valid   = 1'b1;
        ref_req_antenna = 1'(antenna);
        ref_req_parity  = read_frame[0];
        ref_req_addr    = {6'(k), 3'(row / 4)};
        ref_req_sample  = 2'(row % 4);
        ref_req_tag     = 16'(ref_issued);
        ref_expected[ref_issued % 65536] = window_sample(read_frame, antenna, k, row);
        ref_issued++;
      end
    end

    if (start_request) begin
      start         = 1'b1;
      start_parity  = read_frame[0];
      start_request = 1'b0;
    end

    pipe_en      = stall_mode ? ($urandom_range(9) >= 3) : 1'b1;
    edge_enabled = pipe_en;
  end

  task automatic read_frame_back(input int f);
    read_frame   = f;
    fft_index    = 0;
    ref_issued   = 0;
    ref_received = 0;
    read_active  = 1'b1;
    start_request = 1'b1;
    wait (fft_index == 4096 && ref_received == ref_issued);
    @(negedge clk);
    read_active = 1'b0;
    $display("frame %0d read back: %0d transform reads, %0d refinement reads", f, fft_index, ref_received);
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================

  initial begin
    for (int a = 0; a < 2; a++) begin
      tdata[a]  = '0;
      tvalid[a] = 1'b0;
      tuser[a]  = 1'b0;
    end
    reset = 1'b1;
    repeat (4) @(negedge clk);
    reset = 1'b0;
    repeat (2) @(negedge clk);

    capture_frame(0, 3);
    check_banks(0);

    stall_mode = 1'b1;
    fork
      capture_frame(1, -5);
      read_frame_back(0);
    join
    check_banks(1);

    fork
      capture_frame(2, 0);
      read_frame_back(1);
    join
    check_banks(2);

    read_frame_back(2);
    $display("enabled edges %0d", enabled_edges);

    if (errors == 0) begin
      $display("PASS tb_window_path");
    end else begin
      $display("FAIL tb_window_path: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tb_window_path: time-out");
    $finish;
  end

endmodule
