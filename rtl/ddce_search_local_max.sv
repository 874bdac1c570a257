// ----------------------------------------------------------------------
// ddce_search_local_max.sv: cyclic Doppler local-maximum test
// ----------------------------------------------------------------------

module ddce_search_local_max (
  input  logic        clk,
  input  logic        reset,
  input  logic        pipe_en,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [5:0]  in_bin,
  input  logic [31:0] in_power,
  input  logic [5:0]  in_tag,
  output logic        out_valid,
  output logic        out_maximum,
  output logic        out_last,
  output logic        out_antenna,
  output logic [4:0]  out_row,
  output logic [5:0]  out_bin,
  output logic [31:0] out_power
);

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Neighbour window
  // ====================================================================

  // Bins 1 to 62 are tested as their right neighbour arrives. Bins 63
  // and 0 need both ends of the row, so the row's ends are copied when
  // bin 63 arrives and tested in the next two cycles, while the next
  // row's bins 0 and 1 arrive and produce no candidate.
  logic [31:0] current;
  logic [31:0] previous;
  logic [31:0] first_power;
  logic [31:0] second_power;
  logic [1:0]  wrap_step;
  logic [31:0] wrap_last;
  logic [31:0] wrap_before_last;
  logic [31:0] wrap_first;
  logic [31:0] wrap_second;
  logic [5:0]  wrap_tag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      wrap_step <= '0;
    end else if (in_valid && in_bin == 6'd63) begin
      wrap_step <= 2'd1;
    end else if (wrap_step == 2'd1) begin
      wrap_step <= 2'd2;
    end else begin
      wrap_step <= 2'd0;
    end
  end

  logic window_clk;
  logic first_clk;
  logic second_clk;
  logic wrap_clk;
  logic window_enable;
  logic first_enable;
  logic second_enable;
  logic wrap_enable;

  assign window_enable = pipe_en && in_valid;
  assign first_enable  = pipe_en && in_valid && in_bin == 6'd0;
  assign second_enable = pipe_en && in_valid && in_bin == 6'd1;
  assign wrap_enable   = pipe_en && in_valid && in_bin == 6'd63;

  ddce_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_enable),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  ddce_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  ddce_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  ddce_clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (wrap_enable),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge window_clk) begin
    current  <= in_power;
    previous <= current;
  end

  always_ff @(posedge first_clk) begin
    first_power <= in_power;
  end

  always_ff @(posedge second_clk) begin
    second_power <= in_power;
  end

  always_ff @(posedge wrap_clk) begin
    wrap_last        <= in_power;
    wrap_before_last <= current;
    wrap_first       <= first_power;
    wrap_second      <= second_power;
    wrap_tag         <= in_tag;
  end

  // ====================================================================
  // Candidate select
  // ====================================================================

  logic        candidate_valid;
  logic [5:0]  candidate_bin;
  logic [5:0]  candidate_tag;
  logic [31:0] candidate_center;
  logic [31:0] candidate_left;
  logic [31:0] candidate_right;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= (in_valid && in_bin >= 6'd2) || wrap_step != 2'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (wrap_step == 2'd1) begin
      candidate_bin    <= 6'd63;
      candidate_tag    <= wrap_tag;
      candidate_center <= wrap_last;
      candidate_left   <= wrap_before_last;
      candidate_right  <= wrap_first;
    end else if (wrap_step == 2'd2) begin
      candidate_bin    <= 6'd0;
      candidate_tag    <= wrap_tag;
      candidate_center <= wrap_first;
      candidate_left   <= wrap_last;
      candidate_right  <= wrap_second;
    end else begin
      candidate_bin    <= in_bin - 6'd1;
      candidate_tag    <= in_tag;
      candidate_center <= current;
      candidate_left   <= previous;
      candidate_right  <= in_power;
    end
  end

  // ====================================================================
  // Maximum test
  // ====================================================================

  // A tie with a neighbour counts for the lower bin, which makes bin 0
  // win a tie against bin 63 on the left, and bin 63 lose one against
  // bin 0 on the right.
  logic above_left;
  logic above_right;

  assign above_left  = candidate_center > candidate_left
                    || (candidate_center == candidate_left && candidate_bin == 6'd0);
  assign above_right = candidate_center > candidate_right
                    || (candidate_center == candidate_right && candidate_bin != 6'd63);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= candidate_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_maximum <= above_left && above_right;
    out_last    <= candidate_bin == 6'd0 && candidate_tag[4:0] == 5'd31;
    out_antenna <= candidate_tag[5];
    out_row     <= candidate_tag[4:0];
    out_bin     <= candidate_bin;
    out_power   <= candidate_center;
  end

endmodule
