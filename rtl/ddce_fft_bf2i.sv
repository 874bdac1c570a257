// ----------------------------------------------------------------------
// ddce_fft_bf2i.sv: first butterfly of a radix-2^2 stage pair
// ----------------------------------------------------------------------

module ddce_fft_bf2i #(
  parameter int WIDTH       = 16,
  parameter int LOG2_LENGTH = 5
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    pipe_en,
  input  logic                    scan_en,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic        [5:0]       in_position,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im,
  output logic        [5:0]       out_position
);

  localparam int LENGTH = 1 << LOG2_LENGTH;

  logic                  gated_clk;
  logic                  second_half;
  logic                  rotate_next;
  logic signed [WIDTH:0] feedback_re;
  logic signed [WIDTH:0] feedback_im;
  logic signed [WIDTH:0] store_re;
  logic signed [WIDTH:0] store_im;
  logic signed [WIDTH:0] result_re;
  logic signed [WIDTH:0] result_im;

  assign second_half = in_position[LOG2_LENGTH];
  assign rotate_next = in_position[LOG2_LENGTH-1];

  // ----------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------

  // Outputs that the second butterfly will rotate by -j leave with real
  // and imaginary parts swapped. Only stored differences are affected, so
  // the swap stays off the adder path of both butterflies.
  always_comb begin
    if (second_half) begin
      result_re = feedback_re + in_re;
      result_im = feedback_im + in_im;
      store_re  = feedback_re - in_re;
      store_im  = feedback_im - in_im;
    end else if (rotate_next) begin
      result_re = feedback_im;
      result_im = feedback_re;
      store_re  = (WIDTH + 1)'(in_re);
      store_im  = (WIDTH + 1)'(in_im);
    end else begin
      result_re = feedback_re;
      result_im = feedback_im;
      store_re  = (WIDTH + 1)'(in_re);
      store_im  = (WIDTH + 1)'(in_im);
    end
  end

  // ----------------------------------------------------------------------
  // Feedback storage
  // ----------------------------------------------------------------------

  ddce_fft_delay #(
    .WIDTH (2 * (WIDTH + 1)),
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
