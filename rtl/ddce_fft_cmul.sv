// ----------------------------------------------------------------------
// ddce_fft_cmul.sv: pipelined twiddle multiplier
// ----------------------------------------------------------------------

module ddce_fft_cmul #(
  parameter int IN_WIDTH   = 17,
  parameter int OUT_WIDTH  = 18,
  parameter int LOG2_BLOCK = 6
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        pipe_en,
  input  logic                        scan_en,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  input  logic        [5:0]           in_position,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic        [5:0]           out_position
);

  localparam int PRODUCT_WIDTH = IN_WIDTH + 9;
  localparam int SUM_WIDTH     = IN_WIDTH + 18;

  logic [2:0] gated_clk;

  for (genvar s = 0; s < 3; s++) begin : g_gate
    ddce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[s])
    );
  end

  // ----------------------------------------------------------------------
  // Stage 1: operands and twiddle
  // ----------------------------------------------------------------------

  logic signed [15:0]         cosine;
  logic signed [15:0]         sine;
  logic                       bypass;
  logic signed [IN_WIDTH-1:0] a;
  logic signed [IN_WIDTH-1:0] b;
  logic signed [8:0]          cosine_high;
  logic signed [8:0]          cosine_low;
  logic signed [8:0]          sine_high;
  logic signed [8:0]          sine_low;
  logic        [5:0]          operand_position;

  ddce_fft_twiddle #(
    .LOG2_BLOCK (LOG2_BLOCK)
  ) u_twiddle (
    .position (in_position),
    .cosine   (cosine),
    .sine     (sine),
    .bypass   (bypass)
  );

  // Each twiddle is split into a signed high byte and an unsigned low
  // byte. A bypassed sample is multiplied by exactly 2^15 (high byte 128),
  // which the rounding of stage 3 returns unchanged.
  always_ff @(posedge gated_clk[0]) begin
    a <= in_re;
    b <= in_im;
    if (bypass) begin
      cosine_high <= 9'sd128;
      cosine_low  <= 9'sd0;
      sine_high   <= 9'sd0;
      sine_low    <= 9'sd0;
    end else begin
      cosine_high <= 9'(signed'(cosine[15:8]));
      cosine_low  <= {1'b0, cosine[7:0]};
      sine_high   <= 9'(signed'(sine[15:8]));
      sine_low    <= {1'b0, sine[7:0]};
    end
  end

  always_ff @(posedge gated_clk[0]) begin
    if (reset) begin
      operand_position <= '0;
    end else begin
      operand_position <= in_position;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: partial products
  // ----------------------------------------------------------------------

  logic signed [PRODUCT_WIDTH-1:0] a_cosine_high;
  logic signed [PRODUCT_WIDTH-1:0] a_cosine_low;
  logic signed [PRODUCT_WIDTH-1:0] b_sine_high;
  logic signed [PRODUCT_WIDTH-1:0] b_sine_low;
  logic signed [PRODUCT_WIDTH-1:0] b_cosine_high;
  logic signed [PRODUCT_WIDTH-1:0] b_cosine_low;
  logic signed [PRODUCT_WIDTH-1:0] a_sine_high;
  logic signed [PRODUCT_WIDTH-1:0] a_sine_low;
  logic        [5:0]               product_position;

  always_ff @(posedge gated_clk[1]) begin
    a_cosine_high <= a * cosine_high;
    a_cosine_low  <= a * cosine_low;
    b_sine_high   <= b * sine_high;
    b_sine_low    <= b * sine_low;
    b_cosine_high <= b * cosine_high;
    b_cosine_low  <= b * cosine_low;
    a_sine_high   <= a * sine_high;
    a_sine_low    <= a * sine_low;
  end

  always_ff @(posedge gated_clk[1]) begin
    if (reset) begin
      product_position <= '0;
    end else begin
      product_position <= operand_position;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: sum and round
  // ----------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign sum_re = (SUM_WIDTH'(a_cosine_high) <<< 8) + SUM_WIDTH'(a_cosine_low) + (SUM_WIDTH'(b_sine_high) <<< 8) + SUM_WIDTH'(b_sine_low) + 16384;
  assign sum_im = (SUM_WIDTH'(b_cosine_high) <<< 8) + SUM_WIDTH'(b_cosine_low) - (SUM_WIDTH'(a_sine_high) <<< 8) - SUM_WIDTH'(a_sine_low) + 16384;

  always_ff @(posedge gated_clk[2]) begin
    out_re <= sum_re[15 +: OUT_WIDTH];
    out_im <= sum_im[15 +: OUT_WIDTH];
  end

  always_ff @(posedge gated_clk[2]) begin
    if (reset) begin
      out_position <= '0;
    end else begin
      out_position <= product_position;
    end
  end

endmodule
