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
  // Row buffer
  // ====================================================================

  logic [31:0] buffer [64];

  always_ff @(posedge gated_clk) begin
    if (in_valid) begin
      buffer[address] <= in_power;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= read_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_bin   <= slot;
    out_power <= buffer[address];
    out_tag   <= row_tag;
  end

endmodule
