// ----------------------------------------------------------------------
// ddce_search_noise_sum.sv: per-antenna power sum and noise mean
// ----------------------------------------------------------------------

module ddce_search_noise_sum (
  input  logic        clk,
  input  logic        reset,
  input  logic        pipe_en,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [5:0]  in_position,
  input  logic [31:0] in_power,
  input  logic [5:0]  in_tag,
  output logic [31:0] mean
);

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Window sum
  // ====================================================================

  logic        first_cell;
  logic        last_cell;
  logic [42:0] sum;
  logic [42:0] sum_next;

  assign first_cell = in_tag[4:0] == 5'd0  && in_position == 6'd0;
  assign last_cell  = in_tag[4:0] == 5'd31 && in_position == 6'd63;
  assign sum_next   = (first_cell ? 43'd0 : sum) + 43'(in_power);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      sum  <= '0;
      mean <= '0;
    end else if (in_valid) begin
      sum <= sum_next;
      if (last_cell) begin
        mean <= sum_next[42:11];
      end
    end
  end

endmodule
