// ----------------------------------------------------------------------
// konya_ddce.sv: delay-Doppler channel estimator macro top
// ----------------------------------------------------------------------

module konya_ddce #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [31:0] s0_axis_tdata,
  input  logic        s0_axis_tvalid,
  input  logic        s0_axis_tuser,
  input  logic [31:0] s1_axis_tdata,
  input  logic        s1_axis_tvalid,
  input  logic        s1_axis_tuser,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int FFT_TAG_WIDTH = 13;
  localparam int REF_TAG_WIDTH = 8;
  localparam int ROW_TAG_WIDTH = 6;

  // --------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------

  logic core_reset;
  logic ring_reset;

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
  // Scan
  // --------------------------------------------------------------------

  // The flow stitches the chains after placement and connects scan_in
  // there, so RTL leaves it unread and ties scan_out low.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------
  // Window capture
  // --------------------------------------------------------------------

  logic         pipe_en;
  logic [1:0]   tuser_event;
  logic [1:0]   open;
  logic         open_parity;
  logic [6:0]   open_window_start;
  logic [1:0]   stop;
  logic [1:0]   window_done;
  logic [1:0]   capturing;

  logic         wr0_en;
  logic         wr0_parity;
  logic [8:0]   wr0_addr;
  logic [127:0] wr0_data;
  logic         wr1_en;
  logic         wr1_parity;
  logic [8:0]   wr1_addr;
  logic [127:0] wr1_data;

  ddce_capture u_capture_0 (
    .clk               (core_clk),
    .reset             (core_reset),
    .s_tdata           (s0_axis_tdata),
    .s_tvalid          (s0_axis_tvalid),
    .s_tuser           (s0_axis_tuser),
    .tuser_event       (tuser_event[0]),
    .open              (open[0]),
    .open_parity       (open_parity),
    .open_window_start (open_window_start),
    .stop              (stop[0]),
    .wr_en             (wr0_en),
    .wr_parity         (wr0_parity),
    .wr_addr           (wr0_addr),
    .wr_data           (wr0_data),
    .window_done       (window_done[0]),
    .capturing         (capturing[0])
  );

  ddce_capture u_capture_1 (
    .clk               (core_clk),
    .reset             (core_reset),
    .s_tdata           (s1_axis_tdata),
    .s_tvalid          (s1_axis_tvalid),
    .s_tuser           (s1_axis_tuser),
    .tuser_event       (tuser_event[1]),
    .open              (open[1]),
    .open_parity       (open_parity),
    .open_window_start (open_window_start),
    .stop              (stop[1]),
    .wr_en             (wr1_en),
    .wr_parity         (wr1_parity),
    .wr_addr           (wr1_addr),
    .wr_data           (wr1_data),
    .window_done       (window_done[1]),
    .capturing         (capturing[1])
  );

  // --------------------------------------------------------------------
  // Frame sequencer
  // --------------------------------------------------------------------

  logic [6:0] active_window_start;
  logic [7:0] active_threshold;
  logic [4:0] active_pilot_scale;
  logic       active_valid;
  logic       engine_start;
  logic       engine_parity;
  logic [7:0] frame_threshold;
  logic [4:0] frame_pilot_scale;
  logic       frame_reads_done;
  logic [7:0] frame_count;
  logic [7:0] overrun_count;
  logic [7:0] misalign_count;
  logic [7:0] incomplete_count;

  ddce_sequencer u_sequencer (
    .clk                 (core_clk),
    .reset               (core_reset),
    .pipe_en             (pipe_en),
    .scan_en             (scan_en),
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

  // --------------------------------------------------------------------
  // Window buffer
  // --------------------------------------------------------------------

  logic                     fft_req_valid;
  logic                     fft_req_antenna;
  logic                     fft_req_parity;
  logic [8:0]               fft_req_addr;
  logic [1:0]               fft_req_sample;
  logic [FFT_TAG_WIDTH-1:0] fft_req_tag;
  logic                     fft_rsp_valid;
  logic [31:0]              fft_rsp_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FFT_TAG_WIDTH-1:0] fft_rsp_tag;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                     ref_req_valid;
  logic                     ref_req_antenna;
  logic                     ref_req_parity;
  logic [8:0]               ref_req_addr;
  logic [1:0]               ref_req_sample;
  logic [REF_TAG_WIDTH-1:0] ref_req_tag;
  logic                     ref_rsp_valid;
  logic [31:0]              ref_rsp_data;
  logic [REF_TAG_WIDTH-1:0] ref_rsp_tag;

  ddce_window_buffer #(
    .FFT_TAG_WIDTH (FFT_TAG_WIDTH),
    .REF_TAG_WIDTH (REF_TAG_WIDTH)
  ) u_window_buffer (
    .clk             (core_clk),
    .reset           (core_reset),
    .pipe_en         (pipe_en),
    .scan_en         (scan_en),
    .wr0_en          (wr0_en),
    .wr0_parity      (wr0_parity),
    .wr0_addr        (wr0_addr),
    .wr0_data        (wr0_data),
    .wr1_en          (wr1_en),
    .wr1_parity      (wr1_parity),
    .wr1_addr        (wr1_addr),
    .wr1_data        (wr1_data),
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

  // --------------------------------------------------------------------
  // Doppler transform
  // --------------------------------------------------------------------

  // The sequencer frees a bank set on the bank's last read, so the
  // reader's own end-of-antenna flags are not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] done_reading;
  /* verilator lint_on UNUSEDSIGNAL */

  ddce_fft_reader u_fft_reader (
    .clk             (core_clk),
    .reset           (core_reset),
    .pipe_en         (pipe_en),
    .scan_en         (scan_en),
    .start           (engine_start),
    .start_parity    (engine_parity),
    .fft_req_valid   (fft_req_valid),
    .fft_req_antenna (fft_req_antenna),
    .fft_req_parity  (fft_req_parity),
    .fft_req_addr    (fft_req_addr),
    .fft_req_sample  (fft_req_sample),
    .fft_req_tag     (fft_req_tag),
    .done_reading    (done_reading)
  );

  // The read tag is {valid, antenna, row, k}. The transform takes k as its
  // input position and carries {antenna, row} to the search.
  logic                     spectrum_valid;
  logic [5:0]               spectrum_position;
  logic [19:0]              spectrum_re;
  logic [19:0]              spectrum_im;
  logic [ROW_TAG_WIDTH-1:0] spectrum_tag;

  ddce_fft64 #(
    .TAG_WIDTH (ROW_TAG_WIDTH)
  ) u_fft (
    .clk          (core_clk),
    .reset        (core_reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_valid     (fft_rsp_valid),
    .in_k         (fft_rsp_tag[5:0]),
    .in_re        (fft_rsp_data[15:0]),
    .in_im        (fft_rsp_data[31:16]),
    .in_tag       (fft_rsp_tag[11:6]),
    .out_valid    (spectrum_valid),
    .out_position (spectrum_position),
    .out_re       (spectrum_re),
    .out_im       (spectrum_im),
    .out_tag      (spectrum_tag)
  );

  // --------------------------------------------------------------------
  // Path search
  // --------------------------------------------------------------------

  logic             list_valid;
  logic             list_antenna;
  logic [3:0]       list_kept;
  logic [3:0][4:0]  list_row;
  logic [3:0][5:0]  list_bin;
  logic [3:0][31:0] list_power;
  logic [31:0]      noise_mean;

  ddce_path_search u_path_search (
    .clk          (core_clk),
    .reset        (core_reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .out_valid    (spectrum_valid),
    .out_position (spectrum_position),
    .out_re       (spectrum_re),
    .out_im       (spectrum_im),
    .out_tag      (spectrum_tag),
    .threshold    (frame_threshold),
    .list_valid   (list_valid),
    .list_antenna (list_antenna),
    .list_kept    (list_kept),
    .list_row     (list_row),
    .list_bin     (list_bin),
    .list_power   (list_power),
    .noise_mean   (noise_mean)
  );

  // --------------------------------------------------------------------
  // Refinement bank
  // --------------------------------------------------------------------

  logic        record_valid;
  logic [63:0] record_data;
  logic        record_last;

  ddce_refine_bank #(
    .LANES (LANES)
  ) u_refine_bank (
    .clk              (core_clk),
    .reset            (core_reset),
    .pipe_en          (pipe_en),
    .scan_en          (scan_en),
    .list_valid       (list_valid),
    .list_antenna     (list_antenna),
    .list_kept        (list_kept),
    .list_row         (list_row),
    .list_bin         (list_bin),
    .list_power       (list_power),
    .frame_parity     (engine_parity),
    .pilot_scale      (frame_pilot_scale),
    .ref_req_valid    (ref_req_valid),
    .ref_req_antenna  (ref_req_antenna),
    .ref_req_parity   (ref_req_parity),
    .ref_req_addr     (ref_req_addr),
    .ref_req_sample   (ref_req_sample),
    .ref_req_tag      (ref_req_tag),
    .ref_rsp_valid    (ref_rsp_valid),
    .ref_rsp_data     (ref_rsp_data),
    .ref_rsp_tag      (ref_rsp_tag),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_last      (record_last),
    .frame_reads_done (frame_reads_done)
  );

  // --------------------------------------------------------------------
  // Record output and global enable
  // --------------------------------------------------------------------

  logic copy_request;

  ddce_record_out u_record_out (
    .clk           (core_clk),
    .reset         (core_reset),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_last   (record_last),
    .copy_request  (copy_request),
    .pipe_en       (pipe_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // --------------------------------------------------------------------
  // Configuration ring
  // --------------------------------------------------------------------

  logic [6:0]  staging_window_start;
  logic [7:0]  staging_threshold;
  logic [4:0]  staging_pilot_scale;
  logic        commit;
  logic        commit_busy;
  logic        core_valid;
  logic [7:0]  ring_frame_count;
  logic [7:0]  ring_overrun_count;
  logic [7:0]  ring_misalign_count;
  logic [7:0]  ring_incomplete_count;
  logic [31:0] ring_noise_mean0;
  logic [31:0] ring_noise_mean1;

  ddce_ring_node u_ring_node (
    .clk                  (ring_clk),
    .reset                (ring_reset),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .staging_window_start (staging_window_start),
    .staging_threshold    (staging_threshold),
    .staging_pilot_scale  (staging_pilot_scale),
    .commit               (commit),
    .commit_busy          (commit_busy),
    .core_valid           (core_valid),
    .frame_count          (ring_frame_count),
    .overrun_count        (ring_overrun_count),
    .misalign_count       (ring_misalign_count),
    .incomplete_count     (ring_incomplete_count),
    .noise_mean0          (ring_noise_mean0),
    .noise_mean1          (ring_noise_mean1)
  );

  ddce_const_cdc u_const_cdc (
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
    .frame_count           (frame_count),
    .overrun_count         (overrun_count),
    .misalign_count        (misalign_count),
    .incomplete_count      (incomplete_count),
    .list_valid            (list_valid),
    .list_antenna          (list_antenna),
    .noise_mean            (noise_mean)
  );

endmodule
