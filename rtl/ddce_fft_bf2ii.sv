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

  logic                    gated_clk;
  logic                    second_half;
  logic                    rotate;
  logic signed [WIDTH-1:0] feedback_re;
  logic signed [WIDTH-1:0] feedback_im;
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [WIDTH:0]   plus_re;
  logic signed [WIDTH:0]   plus_im;
  logic signed [WIDTH:0]   minus_re;
  logic signed [WIDTH:0]   minus_im;
  logic signed [WIDTH:0]   sum_im;
  logic signed [WIDTH:0]   difference_im;
  logic signed [WIDTH-1:0] store_re;
  logic signed [WIDTH-1:0] store_im;
  logic signed [WIDTH-1:0] result_re;
  logic signed [WIDTH-1:0] result_im;

  assign second_half = in_position[LOG2_LENGTH];
  assign rotate      = second_half & in_position[LOG2_LENGTH+1];

  // ----------------------------------------------------------------------
  // Butterfly with rounding
  // ----------------------------------------------------------------------

  // The -j rotation, (a + jb)(-j) = b - ja, is folded into the adders:
  // the operands are swapped and the imaginary sum and difference trade
  // places, so no negation sits in front of them.
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  // The +1 of round half up is part of each sum
  assign plus_re  = SUM_WIDTH'(feedback_re) + SUM_WIDTH'(operand_re) + SUM_WIDTH'(1);
  assign plus_im  = SUM_WIDTH'(feedback_im) + SUM_WIDTH'(operand_im) + SUM_WIDTH'(1);
  assign minus_re = SUM_WIDTH'(feedback_re) - SUM_WIDTH'(operand_re) + SUM_WIDTH'(1);
  assign minus_im = SUM_WIDTH'(feedback_im) - SUM_WIDTH'(operand_im) + SUM_WIDTH'(1);

  assign sum_im        = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // The feedback keeps the difference already scaled, which is exact and
  // saves one bit of storage per component.
  always_comb begin
    if (second_half) begin
      result_re = plus_re[WIDTH:1];
      result_im = sum_im[WIDTH:1];
      store_re  = minus_re[WIDTH:1];
      store_im  = difference_im[WIDTH:1];
    end else begin
      result_re = feedback_re;
      result_im = feedback_im;
      store_re  = in_re;
      store_im  = in_im;
    end
  end

  // ----------------------------------------------------------------------
  // Feedback storage
  // ----------------------------------------------------------------------

  ddce_fft_delay #(
    .WIDTH (2 * WIDTH),
    .DEPTH (LENGTH)
  ) u_feedback (
    .clk      (clk),
    .reset    (reset),
    .pipe_en  (pipe_en),
    .scan_en  (scan_en),
    .in_data  ({store_im, store_re}),
    .out_data ({feedback_im, feedback_re})
  );

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_re <= result_re;
    out_im <= result_im;
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_position <= '0;
    end else begin
      out_position <= in_position - 6'(LENGTH);
    end
  end

endmodule
