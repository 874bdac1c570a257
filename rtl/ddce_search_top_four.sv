// ----------------------------------------------------------------------
// ddce_search_top_four.sv: four strongest local maxima of an antenna
// ----------------------------------------------------------------------

module ddce_search_top_four (
  input  logic             clk,
  input  logic             reset,
  input  logic             pipe_en,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_maximum,
  input  logic             in_last,
  input  logic             in_antenna,
  input  logic [4:0]       in_row,
  input  logic [5:0]       in_bin,
  input  logic [31:0]      in_power,
  output logic             done,
  output logic             done_antenna,
  output logic [3:0]       done_present,
  output logic [3:0][4:0]  done_row,
  output logic [3:0][5:0]  done_bin,
  output logic [3:0][31:0] done_power
);

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Ordered insert
  // ====================================================================

  // The list is kept sorted by power, then by cell index j * 64 + d.
  // Candidates do not arrive in index order (bin 63 is tested before
  // bin 0 of its row), so the index is always compared.
  logic             fresh;
  logic [3:0]       present;
  logic [3:0][4:0]  row;
  logic [3:0][5:0]  bin;
  logic [3:0][31:0] power;
  logic [3:0]       base_present;
  logic [3:0]       beats;
  logic [3:0]       next_present;
  logic [3:0][4:0]  next_row;
  logic [3:0][5:0]  next_bin;
  logic [3:0][31:0] next_power;

  assign base_present = fresh ? 4'b0000 : present;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      beats[i] = !base_present[i]
              || in_power > power[i]
              || (in_power == power[i] && {in_row, in_bin} < {row[i], bin[i]});
    end

    for (int i = 0; i < 4; i++) begin
      next_present[i] = base_present[i];
      next_row[i]     = row[i];
      next_bin[i]     = bin[i];
      next_power[i]   = power[i];
      if (in_maximum && beats[i]) begin
        if (i > 0 && beats[i - 1]) begin
          next_present[i] = base_present[i - 1];
          next_row[i]     = row[i - 1];
          next_bin[i]     = bin[i - 1];
          next_power[i]   = power[i - 1];
        end else begin
          next_present[i] = 1'b1;
          next_row[i]     = in_row;
          next_bin[i]     = in_bin;
          next_power[i]   = in_power;
        end
      end
    end
  end

  // ====================================================================
  // Working list
  // ====================================================================

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fresh   <= 1'b1;
      present <= '0;
    end else if (in_valid) begin
      fresh   <= in_last;
      present <= next_present;
    end
  end

  // Each entry has its own clock gates for the working and the
  // completed list.
  logic [3:0] entry_clk;
  logic [3:0] done_entry_clk;
  logic       finish;
  logic       entry_enable;
  logic       done_enable;

  assign entry_enable = pipe_en && in_valid;
  assign done_enable  = pipe_en && finish;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    ddce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    ddce_clock_gate u_done_gate (
      .clk         (clk),
      .enable      (done_enable),
      .test_enable (scan_en),
      .gated_clk   (done_entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      row[i]   <= next_row[i];
      bin[i]   <= next_bin[i];
      power[i] <= next_power[i];
    end

    always_ff @(posedge done_entry_clk[i]) begin
      done_row[i]   <= row[i];
      done_bin[i]   <= bin[i];
      done_power[i] <= power[i];
    end
  end

  // ====================================================================
  // Completed list
  // ====================================================================

  // The completed list is copied from the working list one cycle after
  // the row's last candidate, which keeps it off the compare's fan-out.
  // The working list may take the next antenna's first candidate at the
  // same edge.
  logic finish_antenna;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      finish       <= 1'b0;
      done         <= 1'b0;
      done_present <= '0;
    end else begin
      finish <= in_valid && in_last;
      done   <= finish;
      if (finish) begin
        done_present <= present;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (in_valid && in_last) begin
      finish_antenna <= in_antenna;
    end
    if (finish) begin
      done_antenna <= finish_antenna;
    end
  end

endmodule
