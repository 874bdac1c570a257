// ----------------------------------------------------------------------
// ddce_refine_lane.sv: one refinement lane, spectrum at one offset
// ----------------------------------------------------------------------

module ddce_refine_lane #(
  parameter int LANES = 3,
  parameter int LANE  = 0
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            pipe_en,
  input  logic            scan_en,
  input  logic [1:0][7:0] digit_one,
  input  logic [1:0][7:0] digit_two,
  input  logic [1:0][7:0] digit_negative,
  input  logic            phase_valid,
  input  logic            phase_first,
  input  logic [9:0]      phase_base,
  input  logic            sum_valid,
  input  logic            sum_last,
  output logic [31:0]     result_re,
  output logic [31:0]     result_im
);

  localparam int WIDTH = 30;
  localparam int ROWS  = 19;
  localparam int NODES = 3 * ROWS - 4;

  // The sixteen Booth rows are sign-extended by inverting their top bit
  // and adding -2^(14 + 2i) for each row i of both products. This
  // constant holds those terms and the rounding eight, modulo 2^30.
  localparam logic [WIDTH-1:0] ROW_CONSTANT = 30'h15558008;

  // ====================================================================
  // Clock gates
  // ====================================================================

  logic phase_clk;
  logic table_clk;
  logic digit_clk;
  logic re_product_clk;
  logic im_product_clk;
  logic term_clk;
  logic accumulator_clk;
  logic result_clk;
  logic phase_enable;
  logic term_enable;
  logic result_enable;
  logic term_valid;
  logic term_last;

  assign phase_enable  = pipe_en && phase_valid;
  assign term_enable   = pipe_en && (term_valid || reset);
  assign result_enable = pipe_en && term_valid && term_last;

  ddce_clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_enable),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  ddce_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  ddce_clock_gate u_digit_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (digit_clk)
  );

  ddce_clock_gate u_re_product_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (re_product_clk)
  );

  ddce_clock_gate u_im_product_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (im_product_clk)
  );

  ddce_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (term_clk)
  );

  ddce_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (term_enable),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  ddce_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ====================================================================
  // Sample digits
  // ====================================================================

  // The broadcast sample arrives already Booth-recoded and is
  // registered here again, so that its route to every lane ends in a
  // flop. Each digit is registered once for each of the two products
  // that use it, which halves the load on the row selects. The copy for
  // the imaginary product is stored inverted so that synthesis does not
  // merge the two copies back into one.
  logic [1:0][7:0] re_one;
  logic [1:0][7:0] re_two;
  logic [1:0][7:0] im_one_n;
  logic [1:0][7:0] im_two_n;

  always_ff @(posedge digit_clk) begin
    re_one   <= digit_one;
    re_two   <= digit_two;
    im_one_n <= ~digit_one;
    im_two_n <= ~digit_two;
  end

  // ====================================================================
  // Phase accumulator
  // ====================================================================

  // With LANES at 2 or 4 the pass base is a multiple of LANES, so a step
  // register of base plus offset would hold a constant one, and the phase
  // bits below ZEROS would only ever hold zero. Synthesis removes such
  // registers, so the step register holds the base alone and those phase
  // bits are cleared.
  function automatic int phase_zeros();
    int zeros;
    zeros = 0;
    while (zeros < 3 && LANES % (2 << zeros) == 0 && LANE % (2 << zeros) == 0) begin
      zeros++;
    end
    return zeros;
  endfunction

  localparam int         ZEROS      = phase_zeros();
  localparam logic [9:0] PHASE_KEPT = ~10'((1 << ZEROS) - 1);

  logic [9:0]       step_base;
  logic [9:0]       step;
  logic [9:0]       phase;
  logic [9:0]       phase_next;
  logic [7:0]       fraction;
  logic [8:0]       sin_next;
  logic [8:0]       cos_next;
  logic [8:0]       sin_index;
  logic [8:ZEROS+1] cos_upper;
  logic [8:0]       cos_index;
  logic             sin_negative;
  logic             cos_negative;

  assign step       = step_base + 10'(LANE);
  assign phase_next = phase_first ? 10'd0 : (phase + step) & PHASE_KEPT;
  assign fraction   = phase_next[7:0];
  assign sin_next   = phase_next[8] ? 9'd256 - 9'(fraction) : 9'(fraction);
  assign cos_next   = phase_next[8] ? 9'(fraction) : 9'd256 - 9'(fraction);

  always_ff @(posedge phase_clk) begin
    phase <= phase_next;
    if (phase_first) begin
      step_base <= phase_base;
    end
  end

  // 256 - x agrees with x up to and including the lowest set bit of x, so
  // the cosine index takes bits ZEROS:0 from the sine index, not from
  // registers of its own.
  always_ff @(posedge table_clk) begin
    sin_index    <= sin_next;
    cos_upper    <= cos_next[8:ZEROS+1];
    sin_negative <= phase_next[9];
    cos_negative <= phase_next[9] ^ phase_next[8];
  end

  assign cos_index = {cos_upper, sin_index[ZEROS:0]};

  // ====================================================================
  // Quarter-wave table
  // ====================================================================

  logic [12:0] sin_table;
  logic [12:0] cos_table;
  logic [12:0] re_sin_magnitude;
  logic [12:0] re_cos_magnitude;
  logic [12:0] im_sin_magnitude_n;
  logic [12:0] im_cos_magnitude_n;
  logic [7:0]  re_cos_negate;
  logic [7:0]  re_sin_negate;
  logic [7:0]  im_cos_negate;
  logic [7:0]  im_sin_negate;

  ddce_phasor_rom u_sin_rom (
    .index (sin_index),
    .value (sin_table)
  );

  ddce_phasor_rom u_cos_rom (
    .index (cos_index),
    .value (cos_table)
  );

  // The digit sign and the phasor sign together decide the negation of
  // a row, and they are combined ahead of the register.
  always_ff @(posedge table_clk) begin
    re_sin_magnitude <= sin_table;
    re_cos_magnitude <= cos_table;
    im_sin_magnitude_n <= ~sin_table;
    im_cos_magnitude_n <= ~cos_table;
    re_cos_negate    <= digit_negative[0] ^ {8{cos_negative}};
    re_sin_negate    <= digit_negative[1] ^ {8{sin_negative}};
    im_cos_negate    <= digit_negative[1] ^ {8{cos_negative}};
    im_sin_negate    <= ~digit_negative[0] ^ {8{sin_negative}};
  end

  // ====================================================================
  // Complex product in carry-save form
  // ====================================================================

  // re = I cos + Q sin + 8 and im = Q cos - I sin + 8. Each Booth digit
  // of the sample picks 0, 1 or 2 times a phasor magnitude, and the one
  // of each negated row is added in rows 16 and 17.
  function automatic logic [14:0] booth_row(
    input logic        one_row,
    input logic        two_row,
    input logic        negate,
    input logic [12:0] magnitude
  );
    logic [13:0] multiple;
    multiple = one_row ? 14'(magnitude) : two_row ? {magnitude, 1'b0} : 14'd0;
    return {!negate, multiple ^ {14{negate}}};
  endfunction

  logic [NODES-1:0][WIDTH-1:0] re_node;
  logic [NODES-1:0][WIDTH-1:0] im_node;

  always_comb begin
    re_node = '0;
    im_node = '0;

    // partial products
    for (int i = 0; i < 8; i++) begin
      re_node[i]     = WIDTH'(booth_row(re_one[0][i], re_two[0][i], re_cos_negate[i], re_cos_magnitude)) << (2 * i);
      re_node[8 + i] = WIDTH'(booth_row(re_one[1][i], re_two[1][i], re_sin_negate[i], re_sin_magnitude)) << (2 * i);
      im_node[i]     = WIDTH'(booth_row(!im_one_n[1][i], !im_two_n[1][i], im_cos_negate[i], ~im_cos_magnitude_n)) << (2 * i);
      im_node[8 + i] = WIDTH'(booth_row(!im_one_n[0][i], !im_two_n[0][i], im_sin_negate[i], ~im_sin_magnitude_n)) << (2 * i);

      re_node[16][2 * i] = re_cos_negate[i];
      re_node[17][2 * i] = re_sin_negate[i];
      im_node[16][2 * i] = im_cos_negate[i];
      im_node[17][2 * i] = im_sin_negate[i];
    end
    re_node[18] = ROW_CONSTANT;
    im_node[18] = ROW_CONSTANT;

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

  // Bits 1:0 of the carry word are always zero, so bits 1:0 of the sum
  // never carry upwards, and neither word keeps them.
  logic [WIDTH-1:2] re_sum;
  logic [WIDTH-1:2] re_carry;
  logic [WIDTH-1:2] im_sum;
  logic [WIDTH-1:2] im_carry;

  always_ff @(posedge re_product_clk) begin
    re_sum   <= re_node[NODES-2][WIDTH-1:2];
    re_carry <= re_node[NODES-1][WIDTH-1:2];
  end

  always_ff @(posedge im_product_clk) begin
    im_sum   <= im_node[NODES-2][WIDTH-1:2];
    im_carry <= im_node[NODES-1][WIDTH-1:2];
  end

  // ====================================================================
  // Rounded terms
  // ====================================================================

  logic [WIDTH-1:2] re_total;
  logic [WIDTH-1:2] im_total;
  logic [25:0]      re_term;
  logic [25:0]      im_term;

  assign re_total = re_sum + re_carry;
  assign im_total = im_sum + im_carry;

  // Each lane keeps its own copy of the pass flags, which steer all 128
  // accumulator bits.
  always_ff @(posedge term_clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= sum_valid;
    end
  end

  always_ff @(posedge term_clk) begin
    term_last  <= sum_last;
    re_term    <= re_total[29:4];
    im_term    <= im_total[29:4];
  end

  // ====================================================================
  // Accumulators and pass result
  // ====================================================================

  logic [31:0] re_accumulator;
  logic [31:0] im_accumulator;
  logic [31:0] re_next;
  logic [31:0] im_next;

  assign re_next = re_accumulator + 32'(signed'(re_term));
  assign im_next = im_accumulator + 32'(signed'(im_term));

  // The accumulators are cleared by the last term of each pass, not by
  // the first, so the clear is off the adders' inputs. Every pass ends
  // with its last term, and a reset clears them as well.
  always_ff @(posedge accumulator_clk) begin
    if (reset || term_last) begin
      re_accumulator <= '0;
      im_accumulator <= '0;
    end else begin
      re_accumulator <= re_next;
      im_accumulator <= im_next;
    end
  end

  always_ff @(posedge result_clk) begin
    result_re <= re_next;
    result_im <= im_next;
  end

endmodule
