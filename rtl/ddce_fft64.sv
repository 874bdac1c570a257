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

  // input register 1, pairs (L + 1) per butterfly, multipliers 3 each
  localparam int LATENCY = 1 + (32 + 1) + (16 + 1) + 3 + (8 + 1) + (4 + 1) + 3 + (2 + 1) + (1 + 1);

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
  // Valid and tag
  // ----------------------------------------------------------------------

  // Output position m leaves exactly LATENCY enabled cycles after input
  // position m, so the valid flag and tag of each sample follow it on
  // plain delay lines.
  ddce_fft_delay #(
    .WIDTH      (1),
    .DEPTH      (LATENCY),
    .RESETTABLE (1'b1)
  ) u_valid_delay (
    .clk      (clk),
    .reset    (reset),
    .pipe_en  (pipe_en),
    .scan_en  (scan_en),
    .in_data  (in_valid),
    .out_data (out_valid)
  );

  ddce_fft_delay #(
    .WIDTH (TAG_WIDTH),
    .DEPTH (LATENCY)
  ) u_tag_delay (
    .clk      (clk),
    .reset    (reset),
    .pipe_en  (pipe_en),
    .scan_en  (scan_en),
    .in_data  (in_tag),
    .out_data (out_tag)
  );

endmodule
