// ----------------------------------------------------------------------
// ddce_search_power.sv: cell power of the transform output
// ----------------------------------------------------------------------

module ddce_search_power (
  input  logic               clk,
  input  logic               reset,
  input  logic               pipe_en,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic        [5:0]  in_position,
  input  logic signed [19:0] in_re,
  input  logic signed [19:0] in_im,
  input  logic        [5:0]  in_tag,
  output logic               out_valid,
  output logic        [5:0]  out_position,
  output logic        [31:0] out_power,
  output logic        [5:0]  out_tag
);

  localparam int WIDTH = 38;
  localparam int ROWS  = 40;
  localparam int NODES = 3 * ROWS - 4;

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Input register
  // ====================================================================

  // A negative component is kept as its ones' complement y and its sign,
  // since x^2 = y^2 + 2y + 1.
  logic        input_valid;
  logic [5:0]  input_position;
  logic [5:0]  input_tag;
  logic        input_re_negative;
  logic        input_im_negative;
  logic [18:0] input_re_ones;
  logic [18:0] input_im_ones;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    input_position    <= in_position;
    input_tag         <= in_tag;
    input_re_negative <= in_re[19];
    input_im_negative <= in_im[19];
    input_re_ones     <= in_re[18:0] ^ {19{in_re[19]}};
    input_im_ones     <= in_im[18:0] ^ {19{in_im[19]}};
  end

  // ====================================================================
  // Squares in carry-save form
  // ====================================================================

  // Row i of y^2 holds y_i at bit 2i and y_i y_j at bit i + j + 1 for
  // every j above i. Bits above 37 never reach the scaled power and are
  // dropped.
  logic [NODES-1:0][WIDTH-1:0] node;

  always_comb begin
    node = '0;

    // partial products
    for (int i = 0; i < 19; i++) begin
      node[i]      = input_re_ones[i]
                   ? ((WIDTH'(input_re_ones) >> (i + 1)) << (2 * i + 2)) | (WIDTH'(1) << (2 * i))
                   : '0;
      node[19 + i] = input_im_ones[i]
                   ? ((WIDTH'(input_im_ones) >> (i + 1)) << (2 * i + 2)) | (WIDTH'(1) << (2 * i))
                   : '0;
    end
    node[38] = input_re_negative ? (WIDTH'(input_re_ones) << 1) | WIDTH'(1) : '0;
    node[39] = input_im_negative ? (WIDTH'(input_im_ones) << 1) | WIDTH'(1) : '0;

    // three-to-two compressors
    for (int j = 0; j < ROWS - 2; j++) begin
      node[ROWS + 2 * j]     = node[3 * j] ^ node[3 * j + 1] ^ node[3 * j + 2];
      node[ROWS + 2 * j + 1] = ((node[3 * j] & node[3 * j + 1])
                               | (node[3 * j] & node[3 * j + 2])
                               | (node[3 * j + 1] & node[3 * j + 2])) << 1;
    end
  end

  // Bits 2:0 of the carry word are always zero, so bits 2:0 of the sum
  // never carry upwards, and neither word keeps them.
  logic             square_valid;
  logic [5:0]       square_position;
  logic [5:0]       square_tag;
  logic [WIDTH-1:3] square_sum;
  logic [WIDTH-1:3] square_carry;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= input_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    square_position <= input_position;
    square_tag      <= input_tag;
    square_sum      <= node[NODES-2][WIDTH-1:3];
    square_carry    <= node[NODES-1][WIDTH-1:3];
  end

  // ====================================================================
  // Final sum and scale
  // ====================================================================

  logic [WIDTH-1:3] power_full;

  assign power_full = square_sum + square_carry;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= square_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    out_position <= square_position;
    out_tag      <= square_tag;
    out_power    <= power_full[37:6];
  end

endmodule
