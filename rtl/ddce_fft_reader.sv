// ----------------------------------------------------------------------
// ddce_fft_reader.sv: window read order for the transform
// ----------------------------------------------------------------------

module ddce_fft_reader (
  input  logic        clk,
  input  logic        reset,
  input  logic        pipe_en,
  input  logic        scan_en,

  input  logic        start,
  input  logic        start_parity,

  output logic        fft_req_valid,
  output logic        fft_req_antenna,
  output logic        fft_req_parity,
  output logic [8:0]  fft_req_addr,
  output logic [1:0]  fft_req_sample,
  output logic [12:0] fft_req_tag,

  output logic [1:0]  done_reading
);

  logic gated_clk;

  ddce_clock_gate u_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==================================================================
  // Sample counter and read state
  // ==================================================================

  logic [5:0] count;
  logic       pending;
  logic       active;
  logic       antenna;
  logic       parity;
  logic [4:0] row;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      count <= 6'd0;
    end else begin
      count <= count + 6'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start) begin
      parity <= start_parity;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      pending      <= 1'b0;
      active       <= 1'b0;
      antenna      <= 1'b0;
      row          <= 5'd0;
      done_reading <= 2'b00;
    end else begin
      done_reading <= 2'b00;

      if (active) begin
        if (count == 6'd63) begin
          row <= row + 5'd1;
          if (row == 5'd31) begin
            antenna               <= ~antenna;
            done_reading[antenna] <= 1'b1;
            active                <= ~antenna;
          end
        end
      end else if ((pending | start) & (count == 6'd63)) begin
        pending <= 1'b0;
        active  <= 1'b1;
        antenna <= 1'b0;
        row     <= 5'd0;
      end else if (start) begin
        pending <= 1'b1;
      end
    end
  end

  // ==================================================================
  // Read request
  // ==================================================================

  assign fft_req_valid   = active;
  assign fft_req_antenna = antenna;
  assign fft_req_parity  = parity;
  assign fft_req_addr    = {count, row[4:2]};
  assign fft_req_sample  = row[1:0];
  assign fft_req_tag     = {active, antenna, row, count};

  // A new frame is only started after the previous one freed its banks.
  always @(posedge clk) begin
    if (!reset & pipe_en) begin
      assert (!(start & (active | pending)));
    end
  end

endmodule
