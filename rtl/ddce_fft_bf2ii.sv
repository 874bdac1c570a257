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

  localparam int LENGTH     = 1 << LOG2_LENGTH;
  localparam int SUM_WIDTH  = WIDTH + 1;
  localparam int LOW        = SUM_WIDTH / 2;
  localparam int HIGH       = SUM_WIDTH - LOW;
  localparam int PART_WIDTH = SUM_WIDTH + 1;

  logic        [1:0]            gated_clk;
  logic                         second_half;
  logic                         rotate;
  logic signed [SUM_WIDTH-1:0]  in_wide_re;
  logic signed [SUM_WIDTH-1:0]  in_wide_im;
  logic        [PART_WIDTH-1:0] feedback_re;
  logic        [PART_WIDTH-1:0] feedback_im;
  logic        [PART_WIDTH-1:0] plus_re;
  logic        [PART_WIDTH-1:0] plus_im;
  logic        [PART_WIDTH-1:0] minus_re;
  logic        [PART_WIDTH-1:0] minus_im;
  logic        [PART_WIDTH-1:0] sum_im;
  logic        [PART_WIDTH-1:0] difference_im;
  logic        [PART_WIDTH-1:0] store_re;
  logic        [PART_WIDTH-1:0] store_im;
  logic        [PART_WIDTH-1:0] result_re;
  logic        [PART_WIDTH-1:0] result_im;
  logic        [PART_WIDTH-1:0] raw_re;
  logic        [PART_WIDTH-1:0] raw_im;
  logic        [5:0]            raw_position;
  logic        [SUM_WIDTH-1:0]  rounded_re;
  logic        [SUM_WIDTH-1:0]  rounded_im;

  assign second_half = in_position[LOG2_LENGTH];
  assign rotate      = second_half & in_position[LOG2_LENGTH+1];

  assign in_wide_re = SUM_WIDTH'(in_re);
  assign in_wide_im = SUM_WIDTH'(in_im);

  for (genvar s = 0; s < 2; s++) begin : g_gate
    ddce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[s])
    );
  end

  // ----------------------------------------------------------------------
  // Split adder
  // ----------------------------------------------------------------------

  // A sum is kept as {high, carry, low}: the two halves are added side by
  // side and the carry between them is added in the rounding stage.
  // Synthesis maps a whole-width add as ripple carry, which does not fit
  // one cycle.
  function automatic logic [PART_WIDTH-1:0] split_add(
    input logic [SUM_WIDTH-1:0] x,
    input logic [SUM_WIDTH-1:0] y,
    input logic                 carry_in
  );
    logic [LOW:0]    low;
    logic [HIGH-1:0] high;
    low  = {1'b0, x[LOW-1:0]} + {1'b0, y[LOW-1:0]} + (LOW + 1)'(carry_in);
    high = x[SUM_WIDTH-1:LOW] + y[SUM_WIDTH-1:LOW];
    return {high, low};
  endfunction

  function automatic logic [PART_WIDTH-1:0] split_form(input logic [SUM_WIDTH-1:0] x);
    return {x[SUM_WIDTH-1:LOW], 1'b0, x[LOW-1:0]};
  endfunction

  function automatic logic [SUM_WIDTH-1:0] stored_value(input logic [PART_WIDTH-1:0] x);
    return {x[PART_WIDTH-1:LOW+1], x[LOW-1:0]};
  endfunction

  // (high + carry) 2^LOW + low + 1, with the +1 taken through the low half
  // first, so the carry chain of the high half starts from two carries.
  function automatic logic [SUM_WIDTH-1:0] round_up(input logic [PART_WIDTH-1:0] x);
    logic [LOW:0]    low;
    logic [HIGH-1:0] high;
    low  = {1'b0, x[LOW-1:0]} + (LOW + 1)'(1);
    high = x[PART_WIDTH-1:LOW+1] + HIGH'({x[LOW] & low[LOW], x[LOW] ^ low[LOW]});
    return {high, low[LOW-1:0]};
  endfunction

  // ----------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------

  // The -j rotation, (a + jb)(-j) = b - ja, is folded into the adders:
  // the first butterfly delivers the operand with its parts swapped, and
  // the imaginary sum and difference trade places here, so no negation
  // sits in front of the adders. The operand read back in the second half
  // is a stored input, whose carry is 0.
  assign plus_re  = split_add(stored_value(feedback_re), in_wide_re, 1'b0);
  assign plus_im  = split_add(stored_value(feedback_im), in_wide_im, 1'b0);
  assign minus_re = split_add(stored_value(feedback_re), ~in_wide_re, 1'b1);
  assign minus_im = split_add(stored_value(feedback_im), ~in_wide_im, 1'b1);

  assign sum_im        = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // The feedback keeps the difference unscaled and unfinished, so that
  // both halves of the block share the rounding stage below.
  always_comb begin
    if (second_half) begin
      result_re = plus_re;
      result_im = sum_im;
      store_re  = minus_re;
      store_im  = difference_im;
    end else begin
      result_re = feedback_re;
      result_im = feedback_im;
      store_re  = split_form(in_wide_re);
      store_im  = split_form(in_wide_im);
    end
  end

  ddce_fft_delay #(
    .WIDTH (2 * PART_WIDTH),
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
  // Carry and rounding
  // ----------------------------------------------------------------------

  assign rounded_re = round_up(raw_re);
  assign rounded_im = round_up(raw_im);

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
