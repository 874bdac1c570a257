// ----------------------------------------------------------------------
// ddce_fft_bf2ii.sv: second butterfly with -j rotation and rounding
// ----------------------------------------------------------------------

module ddce_fft_bf2ii #(
  parameter int WIDTH       = 17,
  parameter int LOG2_LENGTH = 4
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    pipe_en,
  input  logic                    scan_en,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic        [5:0]       in_position,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im,
  output logic        [5:0]       out_position
);

  localparam int LENGTH    = 1 << LOG2_LENGTH;
  localparam int SUM_WIDTH = WIDTH + 1;

  logic [1:0]                  gated_clk;
  logic                        second_half;
  logic                        rotate;
  logic signed [SUM_WIDTH-1:0] feedback_re;
  logic signed [SUM_WIDTH-1:0] feedback_im;
  logic signed [SUM_WIDTH-1:0] plus_re;
  logic signed [SUM_WIDTH-1:0] plus_im;
  logic signed [SUM_WIDTH-1:0] minus_re;
  logic signed [SUM_WIDTH-1:0] minus_im;
  logic signed [SUM_WIDTH-1:0] sum_im;
  logic signed [SUM_WIDTH-1:0] difference_im;
  logic signed [SUM_WIDTH-1:0] store_re;
  logic signed [SUM_WIDTH-1:0] store_im;
  logic signed [SUM_WIDTH-1:0] result_re;
  logic signed [SUM_WIDTH-1:0] result_im;
  logic signed [SUM_WIDTH-1:0] raw_re;
  logic signed [SUM_WIDTH-1:0] raw_im;
  logic        [5:0]           raw_position;
  logic signed [SUM_WIDTH-1:0] rounded_re;
  logic signed [SUM_WIDTH-1:0] rounded_im;

  assign second_half = in_position[LOG2_LENGTH];
  assign rotate      = second_half & in_position[LOG2_LENGTH+1];

  for (genvar s = 0; s < 2; s++) begin : g_gate
    ddce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[s])
    );
  end

  // ----------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------

  // The -j rotation, (a + jb)(-j) = b - ja, is folded into the adders:
  // the first butterfly delivers the operand with its parts swapped, and
  // the imaginary sum and difference trade places here, so no negation
  // sits in front of the adders.
  assign plus_re  = SUM_WIDTH'(feedback_re) + SUM_WIDTH'(in_re);
  assign plus_im  = SUM_WIDTH'(feedback_im) + SUM_WIDTH'(in_im);
  assign minus_re = SUM_WIDTH'(feedback_re) - SUM_WIDTH'(in_re);
  assign minus_im = SUM_WIDTH'(feedback_im) - SUM_WIDTH'(in_im);

  assign sum_im        = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // The feedback keeps the difference unscaled, so that both halves of
  // the block share the rounding stage below.
  always_comb begin
    if (second_half) begin
      result_re = plus_re;
      result_im = sum_im;
      store_re  = minus_re;
      store_im  = difference_im;
    end else begin
      result_re = feedback_re;
      result_im = feedback_im;
      store_re  = SUM_WIDTH'(in_re);
      store_im  = SUM_WIDTH'(in_im);
    end
  end

  ddce_fft_delay #(
    .WIDTH (2 * SUM_WIDTH),
    .DEPTH (LENGTH)
  ) u_feedback (
    .clk      (clk),
    .reset    (reset),
    .pipe_en  (pipe_en),
    .scan_en  (scan_en),
    .in_data  ({store_im, store_re}),
    .out_data ({feedback_im, feedback_re})
  );

  always_ff @(posedge gated_clk[0]) begin
    raw_re <= result_re;
    raw_im <= result_im;
  end

  always_ff @(posedge gated_clk[0]) begin
    if (reset) begin
      raw_position <= '0;
    end else begin
      raw_position <= in_position - 6'(LENGTH);
    end
  end

  // ----------------------------------------------------------------------
  // Rounding
  // ----------------------------------------------------------------------

  assign rounded_re = raw_re + SUM_WIDTH'(1);
  assign rounded_im = raw_im + SUM_WIDTH'(1);

  always_ff @(posedge gated_clk[1]) begin
    out_re <= rounded_re[WIDTH:1];
    out_im <= rounded_im[WIDTH:1];
  end

  always_ff @(posedge gated_clk[1]) begin
    if (reset) begin
      out_position <= '0;
    end else begin
      out_position <= raw_position;
    end
  end

endmodule
