// ----------------------------------------------------------------------
// ddce_fft64.sv: 64-point radix-2^2 SDF transform
// ----------------------------------------------------------------------

module ddce_fft64 #(
  parameter int TAG_WIDTH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 pipe_en,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  logic [5:0]           in_k,
  input  logic [15:0]          in_re,
  input  logic [15:0]          in_im,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [5:0]           out_position,
  output logic [19:0]          out_re,
  output logic [19:0]          out_im,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // ----------------------------------------------------------------------
  // Latency in enabled cycles
  // ----------------------------------------------------------------------

  localparam int FEEDBACK     = 32 + 16 + 8 + 4 + 2 + 1;
  localparam int BF2I_STAGES  = 2;
  localparam int BF2II_STAGES = 2;
  localparam int CMUL_STAGES  = 4;
  localparam int LATENCY      = 1 + FEEDBACK + 3 * (BF2I_STAGES + BF2II_STAGES) + 2 * CMUL_STAGES;

  // ----------------------------------------------------------------------
  // Input register
  // ----------------------------------------------------------------------

  logic               input_gated_clk;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic        [5:0]  x_position;

  ddce_clock_gate u_input_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (input_gated_clk)
  );

  always_ff @(posedge input_gated_clk) begin
    x_re <= in_re;
    x_im <= in_im;
  end

  always_ff @(posedge input_gated_clk) begin
    if (reset) begin
      x_position <= '0;
    end else begin
      x_position <= in_k;
    end
  end

  // ----------------------------------------------------------------------
  // Stage pair 1, block 64
  // ----------------------------------------------------------------------

  logic signed [16:0] pair1_bf2i_re;
  logic signed [16:0] pair1_bf2i_im;
  logic        [5:0]  pair1_bf2i_position;
  logic signed [16:0] pair1_re;
  logic signed [16:0] pair1_im;
  logic        [5:0]  pair1_position;

  ddce_fft_bf2i #(
    .WIDTH       (16),
    .LOG2_LENGTH (5)
  ) u_pair1_bf2i (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (x_re),
    .in_im        (x_im),
    .in_position  (x_position),
    .out_re       (pair1_bf2i_re),
    .out_im       (pair1_bf2i_im),
    .out_position (pair1_bf2i_position)
  );

  ddce_fft_bf2ii #(
    .WIDTH       (17),
    .LOG2_LENGTH (4)
  ) u_pair1_bf2ii (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (pair1_bf2i_re),
    .in_im        (pair1_bf2i_im),
    .in_position  (pair1_bf2i_position),
    .out_re       (pair1_re),
    .out_im       (pair1_im),
    .out_position (pair1_position)
  );

  // ----------------------------------------------------------------------
  // Twiddle multiplier 1
  // ----------------------------------------------------------------------

  logic signed [17:0] twiddle1_re;
  logic signed [17:0] twiddle1_im;
  logic        [5:0]  twiddle1_position;

  ddce_fft_cmul #(
    .IN_WIDTH   (17),
    .OUT_WIDTH  (18),
    .LOG2_BLOCK (6)
  ) u_twiddle1 (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (pair1_re),
    .in_im        (pair1_im),
    .in_position  (pair1_position),
    .out_re       (twiddle1_re),
    .out_im       (twiddle1_im),
    .out_position (twiddle1_position)
  );

  // ----------------------------------------------------------------------
  // Stage pair 2, block 16
  // ----------------------------------------------------------------------

  logic signed [18:0] pair2_bf2i_re;
  logic signed [18:0] pair2_bf2i_im;
  logic        [5:0]  pair2_bf2i_position;
  logic signed [18:0] pair2_re;
  logic signed [18:0] pair2_im;
  logic        [5:0]  pair2_position;

  ddce_fft_bf2i #(
    .WIDTH       (18),
    .LOG2_LENGTH (3)
  ) u_pair2_bf2i (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (twiddle1_re),
    .in_im        (twiddle1_im),
    .in_position  (twiddle1_position),
    .out_re       (pair2_bf2i_re),
    .out_im       (pair2_bf2i_im),
    .out_position (pair2_bf2i_position)
  );

  ddce_fft_bf2ii #(
    .WIDTH       (19),
    .LOG2_LENGTH (2)
  ) u_pair2_bf2ii (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (pair2_bf2i_re),
    .in_im        (pair2_bf2i_im),
    .in_position  (pair2_bf2i_position),
    .out_re       (pair2_re),
    .out_im       (pair2_im),
    .out_position (pair2_position)
  );

  // ----------------------------------------------------------------------
  // Twiddle multiplier 2
  // ----------------------------------------------------------------------

  logic signed [18:0] twiddle2_re;
  logic signed [18:0] twiddle2_im;
  logic        [5:0]  twiddle2_position;

  ddce_fft_cmul #(
    .IN_WIDTH   (19),
    .OUT_WIDTH  (19),
    .LOG2_BLOCK (4)
  ) u_twiddle2 (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (pair2_re),
    .in_im        (pair2_im),
    .in_position  (pair2_position),
    .out_re       (twiddle2_re),
    .out_im       (twiddle2_im),
    .out_position (twiddle2_position)
  );

  // ----------------------------------------------------------------------
  // Stage pair 3, block 4
  // ----------------------------------------------------------------------

  logic signed [19:0] pair3_bf2i_re;
  logic signed [19:0] pair3_bf2i_im;
  logic        [5:0]  pair3_bf2i_position;

  ddce_fft_bf2i #(
    .WIDTH       (19),
    .LOG2_LENGTH (1)
  ) u_pair3_bf2i (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (twiddle2_re),
    .in_im        (twiddle2_im),
    .in_position  (twiddle2_position),
    .out_re       (pair3_bf2i_re),
    .out_im       (pair3_bf2i_im),
    .out_position (pair3_bf2i_position)
  );

  ddce_fft_bf2ii #(
    .WIDTH       (20),
    .LOG2_LENGTH (0)
  ) u_pair3_bf2ii (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_re        (pair3_bf2i_re),
    .in_im        (pair3_bf2i_im),
    .in_position  (pair3_bf2i_position),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_position (out_position)
  );

  // ----------------------------------------------------------------------
  // Row valid and tag
  // ----------------------------------------------------------------------

  // The valid flag and the tag are sampled when in_k is 0 and held for
  // the row, so they travel in a queue of rows rather than a delay line
  // per sample. The row's first output is loaded LATENCY - 1 enabled
  // edges later, when in_k is (LATENCY - 1) mod 64.
  localparam int         QUEUE_ROWS = (LATENCY + 62) / 64;
  localparam logic [5:0] LEAVE_K    = 6'((LATENCY - 1) % 64);

  logic                  queue_gated_clk;
  logic                  row_enters;
  logic                  row_leaves;
  logic [QUEUE_ROWS-1:0] queue_valid;
  logic [TAG_WIDTH-1:0]  queue_tag [QUEUE_ROWS];

  assign row_enters = in_k == 6'd0;
  assign row_leaves = in_k == LEAVE_K;

  ddce_clock_gate u_queue_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (queue_gated_clk)
  );

  always_ff @(posedge queue_gated_clk) begin
    if (row_enters) begin
      queue_tag[0] <= in_tag;
    end
  end

  for (genvar i = 1; i < QUEUE_ROWS; i++) begin : g_queue
    always_ff @(posedge queue_gated_clk) begin
      if (row_enters) begin
        queue_tag[i] <= queue_tag[i-1];
      end
    end
  end

  always_ff @(posedge queue_gated_clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else if (row_enters) begin
      queue_valid <= QUEUE_ROWS'({queue_valid, in_valid});
    end
  end

  always_ff @(posedge queue_gated_clk) begin
    if (row_leaves) begin
      out_tag <= queue_tag[QUEUE_ROWS-1];
    end
  end

  always_ff @(posedge queue_gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (row_leaves) begin
      out_valid <= queue_valid[QUEUE_ROWS-1];
    end
  end

endmodule
