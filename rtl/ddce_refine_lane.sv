// ----------------------------------------------------------------------
// ddce_refine_lane.sv: one refinement lane, spectrum at one offset
// ----------------------------------------------------------------------

module ddce_refine_lane #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        pipe_en,
  input  logic        scan_en,
  input  logic [31:0] sample,
  input  logic        phase_valid,
  input  logic        phase_first,
  input  logic [9:0]  phase_base,
  input  logic        sum_valid,
  input  logic        sum_first,
  input  logic        sum_last,
  output logic [31:0] result_re,
  output logic [31:0] result_im
);

  localparam int WIDTH = 32;
  localparam int ROWS  = 30;
  localparam int NODES = 3 * ROWS - 4;

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Sample delay
  // ====================================================================

  // The broadcast sample is registered here again, so that its long
  // route to every lane ends in a flop.
  logic [31:0] sample_phase;
  logic [31:0] sample_table;
  logic [31:0] sample_product;

  always_ff @(posedge gated_clk) begin
    sample_phase   <= sample;
    sample_table   <= sample_phase;
    sample_product <= sample_table;
  end

  // ====================================================================
  // Phase accumulator
  // ====================================================================

  logic [9:0] step;
  logic [9:0] phase;
  logic [9:0] phase_next;
  logic [7:0] fraction;
  logic [8:0] sin_index;
  logic [8:0] cos_index;
  logic       sin_negative;
  logic       cos_negative;

  assign phase_next = phase_first ? 10'd0 : phase + step;
  assign fraction   = phase_next[7:0];

  always_ff @(posedge gated_clk) begin
    if (phase_valid) begin
      phase <= phase_next;
      if (phase_first) begin
        step <= phase_base + 10'(LANE);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    sin_index    <= phase_next[8] ? 9'd256 - 9'(fraction) : 9'(fraction);
    cos_index    <= phase_next[8] ? 9'(fraction) : 9'd256 - 9'(fraction);
    sin_negative <= phase_next[9];
    cos_negative <= phase_next[9] ^ phase_next[8];
  end

  // ====================================================================
  // Quarter-wave table
  // ====================================================================

  logic        [12:0] sin_magnitude;
  logic        [12:0] cos_magnitude;
  logic signed [13:0] cosine;
  logic signed [13:0] sine;
  logic signed [13:0] sine_negated;

  ddce_phasor_rom u_sin_rom (
    .index (sin_index),
    .value (sin_magnitude)
  );

  ddce_phasor_rom u_cos_rom (
    .index (cos_index),
    .value (cos_magnitude)
  );

  always_ff @(posedge gated_clk) begin
    cosine       <= cos_negative ? -14'(cos_magnitude) : 14'(cos_magnitude);
    sine         <= sin_negative ? -14'(sin_magnitude) : 14'(sin_magnitude);
    sine_negated <= sin_negative ? 14'(sin_magnitude) : -14'(sin_magnitude);
  end

  // ====================================================================
  // Complex product in carry-save form
  // ====================================================================

  // re = I cos + Q sin + 8 and im = Q cos - I sin + 8. The top bit of
  // each phasor has negative weight, so its row is inverted and the one
  // is added in the last two rows together with the rounding constant.
  logic [NODES-1:0][WIDTH-1:0] re_node;
  logic [NODES-1:0][WIDTH-1:0] im_node;

  always_comb begin
    logic [WIDTH-1:0] in_phase;
    logic [WIDTH-1:0] quadrature;

    in_phase   = WIDTH'(signed'(sample_product[15:0]));
    quadrature = WIDTH'(signed'(sample_product[31:16]));
    re_node    = '0;
    im_node    = '0;

    // partial products
    for (int j = 0; j < 13; j++) begin
      re_node[j]      = cosine[j] ? in_phase << j : '0;
      re_node[13 + j] = sine[j] ? quadrature << j : '0;
      im_node[j]      = cosine[j] ? quadrature << j : '0;
      im_node[13 + j] = sine_negated[j] ? in_phase << j : '0;
    end
    re_node[26] = cosine[13] ? ~(in_phase << 13) : '0;
    re_node[27] = sine[13] ? ~(quadrature << 13) : '0;
    re_node[28] = WIDTH'(cosine[13]) | WIDTH'(4'd8);
    re_node[29] = WIDTH'(sine[13]);
    im_node[26] = cosine[13] ? ~(quadrature << 13) : '0;
    im_node[27] = sine_negated[13] ? ~(in_phase << 13) : '0;
    im_node[28] = WIDTH'(cosine[13]) | WIDTH'(4'd8);
    im_node[29] = WIDTH'(sine_negated[13]);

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

  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

  always_ff @(posedge gated_clk) begin
    re_sum   <= re_node[NODES-2];
    re_carry <= re_node[NODES-1];
    im_sum   <= im_node[NODES-2];
    im_carry <= im_node[NODES-1];
  end

  // ====================================================================
  // Rounded terms
  // ====================================================================

  logic [WIDTH-1:0] re_total;
  logic [WIDTH-1:0] im_total;
  logic [31:0]      re_term;
  logic [31:0]      im_term;
  logic             term_valid;
  logic             term_first;
  logic             term_last;

  assign re_total = re_sum + re_carry;
  assign im_total = im_sum + im_carry;

  always_ff @(posedge gated_clk) begin
    re_term <= 32'(signed'(re_total[31:4]));
    im_term <= 32'(signed'(im_total[31:4]));
  end

  // Each lane keeps its own copy of the pass flags, which steer all 128
  // accumulator bits.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= sum_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    term_first <= sum_first;
    term_last  <= sum_last;
  end

  // ====================================================================
  // Accumulators and pass result
  // ====================================================================

  logic [31:0] re_accumulator;
  logic [31:0] im_accumulator;
  logic [31:0] re_next;
  logic [31:0] im_next;

  assign re_next = term_first ? re_term : re_accumulator + re_term;
  assign im_next = term_first ? im_term : im_accumulator + im_term;

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      re_accumulator <= re_next;
      im_accumulator <= im_next;
      if (term_last) begin
        result_re <= re_next;
        result_im <= im_next;
      end
    end
  end

endmodule
