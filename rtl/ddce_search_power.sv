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

  localparam int WIDTH = 40;
  localparam int ROWS  = 21;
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

  logic               input_valid;
  logic        [5:0]  input_position;
  logic        [5:0]  input_tag;
  logic signed [19:0] input_re;
  logic signed [19:0] input_im;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    input_position <= in_position;
    input_tag      <= in_tag;
    input_re       <= in_re;
    input_im       <= in_im;
  end

  // ====================================================================
  // Squares in carry-save form
  // ====================================================================

  // Each square is a signed array product. The top row carries the
  // negative weight, so it is inverted and its one is added in a row
  // of its own.
  logic [NODES-1:0][WIDTH-1:0] re_node;
  logic [NODES-1:0][WIDTH-1:0] im_node;

  always_comb begin
    logic [WIDTH-1:0] re_wide;
    logic [WIDTH-1:0] im_wide;

    re_wide = WIDTH'(input_re);
    im_wide = WIDTH'(input_im);
    re_node = '0;
    im_node = '0;

    // partial products
    for (int j = 0; j < 19; j++) begin
      re_node[j] = input_re[j] ? re_wide << j : '0;
      im_node[j] = input_im[j] ? im_wide << j : '0;
    end
    re_node[19] = input_re[19] ? ~(re_wide << 19) : '0;
    im_node[19] = input_im[19] ? ~(im_wide << 19) : '0;
    re_node[20] = WIDTH'(input_re[19]);
    im_node[20] = WIDTH'(input_im[19]);

    // three-to-two compressors
    for (int j = 0; j < ROWS - 2; j++) begin
      re_node[ROWS + 2 * j]     = re_node[3 * j] ^ re_node[3 * j + 1] ^ re_node[3 * j + 2];
      re_node[ROWS + 2 * j + 1] = ((re_node[3 * j] & re_node[3 * j + 1])
                                  | (re_node[3 * j] & re_node[3 * j + 2])
                                  | (re_node[3 * j + 1] & re_node[3 * j + 2])) << 1;
      im_node[ROWS + 2 * j]     = im_node[3 * j] ^ im_node[3 * j + 1] ^ im_node[3 * j + 2];
      im_node[ROWS + 2 * j + 1] = ((im_node[3 * j] & im_node[3 * j + 1])
                                  | (im_node[3 * j] & im_node[3 * j + 2])
                                  | (im_node[3 * j + 1] & im_node[3 * j + 2])) << 1;
    end
  end

  logic             square_valid;
  logic [5:0]       square_position;
  logic [5:0]       square_tag;
  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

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
    re_sum          <= re_node[NODES-2];
    re_carry        <= re_node[NODES-1];
    im_sum          <= im_node[NODES-2];
    im_carry        <= im_node[NODES-1];
  end

  // ====================================================================
  // Final sum and scale
  // ====================================================================

  logic [WIDTH-1:0] merge_sum;
  logic [WIDTH-1:0] merge_carry;
  logic [WIDTH-1:0] final_sum;
  logic [WIDTH-1:0] final_carry;
  logic [WIDTH-1:0] power_full;

  // Two compressor levels ahead of one carry chain
  assign merge_sum   = re_sum ^ re_carry ^ im_sum;
  assign merge_carry = ((re_sum & re_carry) | (re_sum & im_sum) | (re_carry & im_sum)) << 1;
  assign final_sum   = merge_sum ^ merge_carry ^ im_carry;
  assign final_carry = ((merge_sum & merge_carry) | (merge_sum & im_carry) | (merge_carry & im_carry)) << 1;
  assign power_full  = final_sum + final_carry;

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
