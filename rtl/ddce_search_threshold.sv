// ----------------------------------------------------------------------
// ddce_search_threshold.sv: noise threshold applied to the list
// ----------------------------------------------------------------------

module ddce_search_threshold (
  input  logic             clk,
  input  logic             reset,
  input  logic             pipe_en,
  input  logic             scan_en,
  input  logic [7:0]       threshold,
  input  logic [31:0]      mean,
  input  logic             in_valid,
  input  logic             in_antenna,
  input  logic [3:0]       in_present,
  input  logic [3:0][4:0]  in_row,
  input  logic [3:0][5:0]  in_bin,
  input  logic [3:0][31:0] in_power,
  output logic             list_valid,
  output logic             list_antenna,
  output logic [3:0]       list_kept,
  output logic [3:0][4:0]  list_row,
  output logic [3:0][5:0]  list_bin,
  output logic [3:0][31:0] list_power,
  output logic [31:0]      noise_mean
);

  localparam int ROWS  = 8;
  localparam int NODES = 3 * ROWS - 4;

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Limit mean * T
  // ====================================================================

  // The mean and the factor hold for many cycles before a list is
  // complete, so the product runs continuously over three stages.
  logic [NODES-1:0][39:0] node;
  logic [39:0]            limit_sum;
  logic [39:0]            limit_carry;
  logic [20:0]            limit_low;
  logic [19:0]            limit_high;
  logic [39:0]            limit;

  always_comb begin
    node = '0;
    for (int j = 0; j < ROWS; j++) begin
      node[j] = threshold[j] ? 40'(mean) << j : '0;
    end
    for (int j = 0; j < ROWS - 2; j++) begin
      node[ROWS + 2 * j]     = node[3 * j] ^ node[3 * j + 1] ^ node[3 * j + 2];
      node[ROWS + 2 * j + 1] = ((node[3 * j] & node[3 * j + 1])
                               | (node[3 * j] & node[3 * j + 2])
                               | (node[3 * j + 1] & node[3 * j + 2])) << 1;
    end
  end

  always_ff @(posedge gated_clk) begin
    limit_sum   <= node[NODES-2];
    limit_carry <= node[NODES-1];
    limit_low   <= 21'(limit_sum[19:0]) + 21'(limit_carry[19:0]);
    limit_high  <= limit_sum[39:20] + limit_carry[39:20];
    limit       <= {limit_high + 20'(limit_low[20]), limit_low[19:0]};
  end

  // ====================================================================
  // Keep test and list output
  // ====================================================================

  logic [3:0] above;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      above[i] = {4'd0, in_power[i], 4'd0} > limit;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      list_valid <= 1'b0;
      list_kept  <= '0;
      noise_mean <= '0;
    end else begin
      list_valid <= in_valid;
      if (in_valid) begin
        list_kept  <= in_present & above;
        noise_mean <= mean;
      end
    end
  end

  logic [3:0] entry_clk;
  logic       entry_enable;

  assign entry_enable = pipe_en && in_valid;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    ddce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      list_row[i]   <= in_row[i];
      list_bin[i]   <= in_bin[i];
      list_power[i] <= in_power[i];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      list_antenna <= in_antenna;
    end
  end

endmodule
