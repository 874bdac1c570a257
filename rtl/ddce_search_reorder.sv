// ----------------------------------------------------------------------
// ddce_search_reorder.sv: one-row buffer from bit-reversed to bin order
// ----------------------------------------------------------------------

module ddce_search_reorder (
  input  logic        clk,
  input  logic        reset,
  input  logic        pipe_en,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [5:0]  in_position,
  input  logic [31:0] in_power,
  input  logic [5:0]  in_tag,
  output logic        out_valid,
  output logic [5:0]  out_bin,
  output logic [31:0] out_power,
  output logic [5:0]  out_tag
);

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Slot counter and address mode
  // ====================================================================

  // Rows are written alternately at the natural and the bit-reversed
  // address. Each cycle then reads the previous row's word for bin
  // "slot" at the same address that the new row overwrites. The counter
  // keeps running after the last row so that the row is still read out.
  logic       row_end;
  logic       reversed;
  logic       read_active;
  logic [5:0] free_slot;
  logic [5:0] slot;
  logic [5:0] address;
  logic [5:0] row_tag;

  assign slot    = in_valid ? in_position : free_slot;
  assign row_end = in_valid && in_position == 6'd63;
  assign address = reversed ? {slot[0], slot[1], slot[2], slot[3], slot[4], slot[5]} : slot;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      free_slot   <= '0;
      reversed    <= 1'b0;
      read_active <= 1'b0;
    end else begin
      free_slot <= slot + 6'd1;
      if (row_end) begin
        reversed    <= !reversed;
        read_active <= 1'b1;
      end else if (slot == 6'd63) begin
        read_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (row_end) begin
      row_tag <= in_tag;
    end
  end

  // ====================================================================
  // Access register
  // ====================================================================

  // The address is decoded ahead of the row buffer, so the write select
  // and the read select both start from a flop.
  logic        access_write;
  logic        access_read;
  logic [63:0] access_select;
  logic [5:0]  access_bin;
  logic [5:0]  access_tag;
  logic [31:0] access_power;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      access_write <= 1'b0;
      access_read  <= 1'b0;
    end else begin
      access_write <= in_valid;
      access_read  <= read_active;
    end
  end

  logic select_clk;

  ddce_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int w = 0; w < 64; w++) begin
      access_select[w] <= address == 6'(w);
    end
  end

  always_ff @(posedge gated_clk) begin
    access_bin     <= slot;
    access_tag     <= row_tag;
    access_power   <= in_power;
  end

  // ====================================================================
  // Row buffer
  // ====================================================================

  // Each word has its own clock gate, opened by its write select, in
  // place of 2,048 enable multiplexers.
  logic [63:0]      word_select;
  logic [63:0]      word_clk;
  logic [63:0][31:0] buffer;
  logic [31:0]      read_word;

  for (genvar w = 0; w < 64; w++) begin : g_word
    assign word_select[w] = access_select[w];

    ddce_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (pipe_en && access_write && word_select[w]),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );

    always_ff @(posedge word_clk[w]) begin
      buffer[w] <= access_power;
    end
  end

  always_comb begin
    read_word = '0;
    for (int w = 0; w < 64; w++) begin
      read_word = read_word | (word_select[w] ? buffer[w] : 32'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= access_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_bin   <= access_bin;
    out_power <= read_word;
    out_tag   <= access_tag;
  end

endmodule
