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

  localparam int LENGTH     = 1 << LOG2_LENGTH;
  localparam int SUM_WIDTH  = WIDTH + 1;
  localparam int LOW        = SUM_WIDTH / 2;
  localparam int HIGH       = SUM_WIDTH - LOW;
  localparam int PART_WIDTH = SUM_WIDTH + 1;

  logic        [1:0]            gated_clk;
  logic                         second_half;
  logic                         rotate_next;
  logic signed [SUM_WIDTH-1:0]  in_wide_re;
  logic signed [SUM_WIDTH-1:0]  in_wide_im;
  logic        [PART_WIDTH-1:0] feedback_re;
  logic        [PART_WIDTH-1:0] feedback_im;
  logic        [PART_WIDTH-1:0] store_re;
  logic        [PART_WIDTH-1:0] store_im;
  logic        [PART_WIDTH-1:0] result_re;
  logic        [PART_WIDTH-1:0] result_im;
  logic        [PART_WIDTH-1:0] part_re;
  logic        [PART_WIDTH-1:0] part_im;
  logic        [5:0]            part_position;

  assign second_half = in_position[LOG2_LENGTH];
  assign rotate_next = in_position[LOG2_LENGTH-1];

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
  // side and the carry between them is added one stage later. Synthesis
  // maps a whole-width add as ripple carry, which does not fit one cycle.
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

  function automatic logic [SUM_WIDTH-1:0] finish(input logic [PART_WIDTH-1:0] x);
    return {x[PART_WIDTH-1:LOW+1] + HIGH'(x[LOW]), x[LOW-1:0]};
  endfunction

  // ----------------------------------------------------------------------
  // Butterfly
  // ----------------------------------------------------------------------

  // Outputs that the second butterfly will rotate by -j leave with real
  // and imaginary parts swapped. Only stored differences are affected, so
  // the swap stays off the adder path of both butterflies. The operand
  // read back in the second half is a stored input, whose carry is 0.
  always_comb begin
    if (second_half) begin
      result_re = split_add(stored_value(feedback_re), in_wide_re, 1'b0);
      result_im = split_add(stored_value(feedback_im), in_wide_im, 1'b0);
      store_re  = split_add(stored_value(feedback_re), ~in_wide_re, 1'b1);
      store_im  = split_add(stored_value(feedback_im), ~in_wide_im, 1'b1);
    end else if (rotate_next) begin
      result_re = feedback_im;
      result_im = feedback_re;
      store_re  = split_form(in_wide_re);
      store_im  = split_form(in_wide_im);
    end else begin
      result_re = feedback_re;
      result_im = feedback_im;
      store_re  = split_form(in_wide_re);
      store_im  = split_form(in_wide_im);
    end
  end

  // ----------------------------------------------------------------------
  // Feedback storage
  // ----------------------------------------------------------------------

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

  // ----------------------------------------------------------------------
  // Split sum register
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk[0]) begin
    part_re <= result_re;
    part_im <= result_im;
  end

  always_ff @(posedge gated_clk[0]) begin
    if (reset) begin
      part_position <= '0;
    end else begin
      part_position <= in_position - 6'(LENGTH);
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge gated_clk[1]) begin
    out_re <= finish(part_re);
    out_im <= finish(part_im);
  end

  always_ff @(posedge gated_clk[1]) begin
    if (reset) begin
      out_position <= '0;
    end else begin
      out_position <= part_position;
    end
  end

endmodule
