// ----------------------------------------------------------------------
// ddce_refine_gain.sv: pilot-scaled path gain and power float
// ----------------------------------------------------------------------

module ddce_refine_gain (
  input  logic        clk,
  input  logic        reset,
  input  logic        pipe_en,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_re,
  input  logic [31:0] in_im,
  input  logic [9:0]  in_doppler,
  input  logic [4:0]  in_scale,
  input  logic [31:0] in_power,
  input  logic        taken,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic [9:0]  out_doppler,
  output logic [15:0] out_power
);

  // ====================================================================
  // Clock gates
  // ====================================================================

  logic       gated_clk;
  logic [2:0] input_clk;
  logic [2:0] round_clk;
  logic       out_clk;
  logic       input_valid;
  logic       round_valid;
  logic       input_enable;
  logic       round_enable;
  logic       out_enable;

  assign input_enable = pipe_en && in_valid;
  assign round_enable = pipe_en && input_valid;
  assign out_enable   = pipe_en && round_valid;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  for (genvar g = 0; g < 3; g++) begin : g_gate
    ddce_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (input_enable),
      .test_enable (scan_en),
      .gated_clk   (input_clk[g])
    );

    ddce_clock_gate u_round_gate (
      .clk         (clk),
      .enable      (round_enable),
      .test_enable (scan_en),
      .gated_clk   (round_clk[g])
    );
  end

  ddce_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // ====================================================================
  // Input register
  // ====================================================================

  // The scale and the cell power come through the list store's read
  // multiplexer, so they are registered before the rounding add. A scale
  // of at most 31 puts the half step at 2^30 or below, in 31 bits.
  logic [9:0]  input_doppler;
  logic [4:0]  input_scale;
  logic [31:0] input_re;
  logic [31:0] input_im;
  logic [31:0] input_power;
  logic [30:0] half_step;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge input_clk[0]) begin
    input_doppler <= in_doppler;
    input_scale   <= in_scale;
    input_re      <= in_re;
  end

  always_ff @(posedge input_clk[1]) begin
    input_im  <= in_im;
    half_step <= in_scale == 5'd0 ? 31'd0 : 31'd1 << (in_scale - 5'd1);
  end

  always_ff @(posedge input_clk[2]) begin
    input_power <= in_power;
  end

  // ====================================================================
  // Rounding and exponent
  // ====================================================================

  logic [9:0]         round_doppler;
  logic [4:0]         round_scale;
  logic signed [32:0] round_re;
  logic signed [32:0] round_im;
  logic [31:0]        round_power;
  logic [4:0]         round_exponent;
  logic [4:0]         top_bit;

  always_comb begin
    top_bit = '0;
    for (int i = 0; i < 32; i++) begin
      if (input_power[i]) begin
        top_bit = 5'(i);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      round_valid <= 1'b0;
    end else begin
      round_valid <= input_valid;
    end
  end

  always_ff @(posedge round_clk[0]) begin
    round_doppler <= input_doppler;
    round_scale   <= input_scale;
    round_re      <= 33'(signed'(input_re)) + signed'(33'(half_step));
  end

  always_ff @(posedge round_clk[1]) begin
    round_im       <= 33'(signed'(input_im)) + signed'(33'(half_step));
    round_exponent <= top_bit > 5'd10 ? top_bit - 5'd10 : 5'd0;
  end

  always_ff @(posedge round_clk[2]) begin
    round_power <= input_power;
  end

  // ====================================================================
  // Shift, saturate and mantissa
  // ====================================================================

  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;
  logic        [31:0] mantissa;

  assign shifted_re = round_re >>> round_scale;
  assign shifted_im = round_im >>> round_scale;
  assign mantissa   = round_power >> round_exponent;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (round_valid) begin
      out_valid <= 1'b1;
    end else if (taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge out_clk) begin
    out_doppler <= round_doppler;
    out_power   <= {round_exponent, mantissa[10:0]};
    if (shifted_re > 33'sd32767) begin
      out_re <= 16'h7FFF;
    end else if (shifted_re < -33'sd32768) begin
      out_re <= 16'h8000;
    end else begin
      out_re <= shifted_re[15:0];
    end
    if (shifted_im > 33'sd32767) begin
      out_im <= 16'h7FFF;
    end else if (shifted_im < -33'sd32768) begin
      out_im <= 16'h8000;
    end else begin
      out_im <= shifted_im[15:0];
    end
  end

endmodule
