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
  logic sum_clk;
  logic mean_clk;
  logic sum_enable;
  logic mean_enable;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  ddce_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  ddce_clock_gate u_mean_gate (
    .clk         (clk),
    .enable      (mean_enable),
    .test_enable (scan_en),
    .gated_clk   (mean_clk)
  );

  // ====================================================================
  // Cell register
  // ====================================================================

  // The window position is decoded here, a cycle ahead of the sum, to
  // keep the compare out of the 43-bit carry path.
  logic        cell_valid;
  logic        cell_first;
  logic        cell_last;
  logic [31:0] cell_power;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      cell_valid <= 1'b0;
    end else begin
      cell_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    cell_first <= in_tag[4:0] == 5'd0  && in_position == 6'd0;
    cell_last  <= in_tag[4:0] == 5'd31 && in_position == 6'd63;
    cell_power <= in_power;
  end

  // ====================================================================
  // Window sum
  // ====================================================================

  logic [42:0] sum;
  logic [42:0] sum_next;

  assign sum_enable  = pipe_en && (reset || cell_valid);
  assign mean_enable = pipe_en && (reset || (cell_valid && cell_last));
  assign sum_next    = (cell_first ? 43'd0 : sum) + 43'(cell_power);

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      sum <= '0;
    end else begin
      sum <= sum_next;
    end
  end

  always_ff @(posedge mean_clk) begin
    if (reset) begin
      mean <= '0;
    end else begin
      mean <= sum_next[42:11];
    end
  end

endmodule
