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
  // Compare
  // ====================================================================

  // The list is kept sorted by power, then by cell index j * 64 + d.
  // Candidates do not arrive in index order (bin 63 is tested before
  // bin 0 of its row), so the index is always compared.
  //
  // A candidate is compared one cycle ahead of its insert. The cell
  // being inserted in that cycle is not in the list yet, so the
  // candidate is compared with it too, and its compare bits are moved
  // one place down when that cell goes in above it.
  logic             fresh;
  logic [3:0]       present;
  logic [3:0][4:0]  row;
  logic [3:0][5:0]  bin;
  logic [3:0][31:0] power;
  logic             insert_valid;
  logic             insert_maximum;
  logic             insert_last;
  logic             insert_antenna;
  logic [4:0]       insert_row;
  logic [5:0]       insert_bin;
  logic [31:0]      insert_power;
  logic [3:0]       insert_beats;
  logic [3:0]       list_present;
  logic [3:0]       list_beats;
  logic             beats_inserted;
  logic             list_restart;
  logic             ahead_insert;
  logic [3:0]       beats;

  assign list_present   = fresh ? 4'b0000 : present;
  assign list_restart   = insert_valid && insert_last;
  assign ahead_insert   = insert_valid && insert_maximum && !insert_last;
  assign beats_inserted = in_power > insert_power
                       || (in_power == insert_power && {in_row, in_bin} < {insert_row, insert_bin});

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      list_beats[i] = !list_present[i]
                   || in_power > power[i]
                   || (in_power == power[i] && {in_row, in_bin} < {row[i], bin[i]});
    end

    if (list_restart) begin
      beats = 4'b1111;
    end else if (ahead_insert && !beats_inserted) begin
      beats = {list_beats[2:0], 1'b0};
    end else begin
      beats = list_beats;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    insert_maximum <= in_maximum;
    insert_last    <= in_last;
    insert_antenna <= in_antenna;
    insert_row     <= in_row;
    insert_bin     <= in_bin;
    insert_power   <= in_power;
    insert_beats   <= beats;
  end

  // ====================================================================
  // Ordered insert
  // ====================================================================

  // Only the entries at and below the new cell change, so the compare
  // bits drive each entry's clock gate and the data path is one
  // multiplexer.
  logic             insert;
  logic [3:0]       next_present;
  logic [3:0][4:0]  next_row;
  logic [3:0][5:0]  next_bin;
  logic [3:0][31:0] next_power;

  assign insert = insert_valid && insert_maximum;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (!(insert && insert_beats[i])) begin
        next_present[i] = list_present[i];
      end else if (i > 0 && insert_beats[i - 1]) begin
        next_present[i] = list_present[i - 1];
      end else begin
        next_present[i] = 1'b1;
      end

      if (i > 0 && insert_beats[i - 1]) begin
        next_row[i]   = row[i - 1];
        next_bin[i]   = bin[i - 1];
        next_power[i] = power[i - 1];
      end else begin
        next_row[i]   = insert_row;
        next_bin[i]   = insert_bin;
        next_power[i] = insert_power;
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
    end else if (insert_valid) begin
      fresh   <= insert_last;
      present <= next_present;
    end
  end

  // Each entry has its own clock gates for the working and the
  // completed list.
  logic [3:0] entry_clk;
  logic [3:0] done_entry_clk;
  logic [3:0] entry_enable;
  logic       finish;
  logic       done_enable;

  assign done_enable = pipe_en && finish;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_enable[i] = pipe_en && insert && insert_beats[i];

    ddce_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_enable[i]),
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
      finish <= list_restart;
      done   <= finish;
      if (finish) begin
        done_present <= present;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (list_restart) begin
      finish_antenna <= insert_antenna;
    end
    if (finish) begin
      done_antenna <= finish_antenna;
    end
  end

endmodule
