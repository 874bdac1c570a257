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
  // keep the compare out of the carry path.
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

  // The sum is kept as a 24-bit low part, its carry and a 19-bit high
  // part, so the carry reaches the high part one cycle late. The mean
  // is taken in the cycle after the window's last cell, when the last
  // carry is added.
  logic [23:0] low;
  logic        low_carry;
  logic [18:0] high;
  logic [24:0] low_next;
  logic [18:0] high_next;
  logic [18:0] high_total;
  logic        closing;

  assign sum_enable  = pipe_en && (reset || cell_valid);
  assign mean_enable = pipe_en && (reset || closing);
  assign low_next    = 25'(cell_first ? 24'd0 : low) + 25'(cell_power[23:0]);
  assign high_next   = (cell_first ? 19'd0 : high + 19'(low_carry)) + 19'(cell_power[31:24]);
  assign high_total  = high + 19'(low_carry);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      closing <= 1'b0;
    end else begin
      closing <= cell_valid && cell_last;
    end
  end

  always_ff @(posedge sum_clk) begin
    if (reset) begin
      low       <= '0;
      low_carry <= 1'b0;
      high      <= '0;
    end else begin
      low       <= low_next[23:0];
      low_carry <= low_next[24];
      high      <= high_next;
    end
  end

  always_ff @(posedge mean_clk) begin
    if (reset) begin
      mean <= '0;
    end else begin
      mean <= {high_total, low[23:11]};
    end
  end

endmodule
