// ----------------------------------------------------------------------
// ddce_fft_cmul.sv: pipelined twiddle multiplier
// ----------------------------------------------------------------------

module ddce_fft_cmul #(
  parameter int IN_WIDTH   = 17,
  parameter int OUT_WIDTH  = 18,
  parameter int LOG2_BLOCK = 6
) (
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        pipe_en,
  input  logic                        scan_en,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  input  logic        [5:0]           in_position,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im,
  output logic        [5:0]           out_position
);

  // Only the bits up to the output's sign are formed, since arithmetic
  // modulo 2^SUM_WIDTH is exact for them.
  localparam int DIGITS      = 8;
  localparam int ROW_WIDTH   = IN_WIDTH + 1;
  localparam int SUM_WIDTH   = 15 + OUT_WIDTH;
  localparam int ROWS        = 2 * DIGITS + 1;
  localparam int LEVELS      = 6;
  localparam int SPLIT_LEVEL = 4;

  function automatic int rows_after(input int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int SPLIT_ROWS = rows_after(SPLIT_LEVEL);

  logic [3:0] gated_clk;

  for (genvar s = 0; s < 4; s++) begin : g_gate
    ddce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[s])
    );
  end

  // ----------------------------------------------------------------------
  // Stage 1: operands and twiddle digits
  // ----------------------------------------------------------------------

  logic signed [15:0]         cosine;
  logic signed [15:0]         sine;
  logic                       bypass;
  logic        [16:0]         cosine_bits;
  logic        [16:0]         sine_bits;
  logic        [DIGITS-1:0]   cosine_one;
  logic        [DIGITS-1:0]   cosine_two;
  logic        [DIGITS-1:0]   cosine_negative;
  logic        [DIGITS-1:0]   sine_one;
  logic        [DIGITS-1:0]   sine_two;
  logic        [DIGITS-1:0]   sine_negative;
  logic signed [IN_WIDTH-1:0] a;
  logic signed [IN_WIDTH-1:0] b;
  logic        [DIGITS-1:0]   cosine_one_q;
  logic        [DIGITS-1:0]   cosine_two_q;
  logic        [DIGITS-1:0]   cosine_negative_q;
  logic        [DIGITS-1:0]   sine_one_q;
  logic        [DIGITS-1:0]   sine_two_q;
  logic        [DIGITS-1:0]   sine_negative_q;
  logic        [5:0]          operand_position;

  ddce_fft_twiddle #(
    .LOG2_BLOCK (LOG2_BLOCK)
  ) u_twiddle (
    .position (in_position),
    .cosine   (cosine),
    .sine     (sine),
    .bypass   (bypass)
  );

  assign cosine_bits = {cosine, 1'b0};
  assign sine_bits   = {sine, 1'b0};

  // Radix-4 Booth digits of the twiddle. A bypassed sample is multiplied
  // by exactly 2^15 (top digit +2, which no 16-bit value recodes to),
  // and the rounding returns it unchanged.
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    always_comb begin
      if (bypass) begin
        cosine_one[i]      = 1'b0;
        cosine_two[i]      = i == DIGITS - 1;
        cosine_negative[i] = 1'b0;
        sine_one[i]        = 1'b0;
        sine_two[i]        = 1'b0;
        sine_negative[i]   = 1'b0;
      end else begin
        cosine_one[i]      = cosine_bits[2*i+1] ^ cosine_bits[2*i];
        cosine_two[i]      = (cosine_bits[2*i+2] & ~cosine_bits[2*i+1] & ~cosine_bits[2*i]) | (~cosine_bits[2*i+2] & cosine_bits[2*i+1] & cosine_bits[2*i]);
        cosine_negative[i] = cosine_bits[2*i+2];
        sine_one[i]        = sine_bits[2*i+1] ^ sine_bits[2*i];
        sine_two[i]        = (sine_bits[2*i+2] & ~sine_bits[2*i+1] & ~sine_bits[2*i]) | (~sine_bits[2*i+2] & sine_bits[2*i+1] & sine_bits[2*i]);
        sine_negative[i]   = sine_bits[2*i+2];
      end
    end
  end

  always_ff @(posedge gated_clk[0]) begin
    a                 <= in_re;
    b                 <= in_im;
    cosine_one_q      <= cosine_one;
    cosine_two_q      <= cosine_two;
    cosine_negative_q <= cosine_negative;
    sine_one_q        <= sine_one;
    sine_two_q        <= sine_two;
    sine_negative_q   <= sine_negative;
  end

  always_ff @(posedge gated_clk[0]) begin
    if (reset) begin
      operand_position <= '0;
    end else begin
      operand_position <= in_position;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: partial products and carry-save tree
  // ----------------------------------------------------------------------

  // Component 0 is a C + b S, component 1 is b C + a (-S). Negating a
  // Booth digit only flips its sign flag, and a zero digit with the flag
  // set still adds zero.
  logic [DIGITS-1:0] select_one      [2][2];
  logic [DIGITS-1:0] select_two      [2][2];
  logic [DIGITS-1:0] select_negative [2][2];
  logic [IN_WIDTH-1:0] multiplicand  [2][2];

  assign multiplicand[0][0]    = a;
  assign multiplicand[0][1]    = b;
  assign multiplicand[1][0]    = b;
  assign multiplicand[1][1]    = a;
  assign select_one[0][0]      = cosine_one_q;
  assign select_one[0][1]      = sine_one_q;
  assign select_one[1][0]      = cosine_one_q;
  assign select_one[1][1]      = sine_one_q;
  assign select_two[0][0]      = cosine_two_q;
  assign select_two[0][1]      = sine_two_q;
  assign select_two[1][0]      = cosine_two_q;
  assign select_two[1][1]      = sine_two_q;
  assign select_negative[0][0] = cosine_negative_q;
  assign select_negative[0][1] = sine_negative_q;
  assign select_negative[1][0] = cosine_negative_q;
  assign select_negative[1][1] = ~sine_negative_q;

  // The registers of this unit are packed arrays. Synthesis turns an
  // unpacked register array written in parallel into a memory, merges its
  // words and renames the bits, so the netlist's registers no longer match
  // the RTL's names in the equivalence proof.
  logic [1:0][SPLIT_ROWS-1:0][SUM_WIDTH-1:1] split_rows;
  logic [1:0][SPLIT_ROWS-1:0][SUM_WIDTH-1:1] split_q;
  logic [SUM_WIDTH-1:0] final_rows [2][2];
  logic [5:0]           tree_position;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic [SUM_WIDTH-1:0] partial [ROWS];

    // Partial product rows
    for (genvar p = 0; p < 2; p++) begin : g_product
      for (genvar i = 0; i < DIGITS; i++) begin : g_row
        logic [ROW_WIDTH-1:0] magnitude;
        logic [ROW_WIDTH-1:0] row;
        logic [SUM_WIDTH-1:0] shifted;

        always_comb begin
          if (select_one[c][p][i]) begin
            magnitude = ROW_WIDTH'(signed'(multiplicand[c][p]));
          end else if (select_two[c][p][i]) begin
            magnitude = {multiplicand[c][p], 1'b0};
          end else begin
            magnitude = '0;
          end
        end

        assign row     = magnitude ^ {ROW_WIDTH{select_negative[c][p][i]}};
        assign shifted = SUM_WIDTH'(signed'(row)) << (2 * i);

        // The +1 of a negative digit sits in the gap below the next row
        if (i == 0) begin : g_first
          assign partial[DIGITS*p+i] = shifted;
        end else begin : g_next
          assign partial[DIGITS*p+i] = shifted | (SUM_WIDTH'(select_negative[c][p][i-1]) << (2 * i - 2));
        end
      end
    end

    // The rounding constant 2^14 and the +1 of both top digits share one
    // row, as the two-bit count (1 + n0 + n1) at bit 14.
    logic negative_top_0;
    logic negative_top_1;

    assign negative_top_0   = select_negative[c][0][DIGITS-1];
    assign negative_top_1   = select_negative[c][1][DIGITS-1];
    assign partial[ROWS-1] = SUM_WIDTH'({negative_top_0 | negative_top_1, ~(negative_top_0 ^ negative_top_1)}) << 14;

    // Three-to-two reduction levels
    for (genvar l = 0; l < LEVELS; l++) begin : g_level
      localparam int COUNT  = rows_after(l);
      localparam int GROUPS = COUNT / 3;

      logic [SUM_WIDTH-1:0] source [COUNT];
      logic [SUM_WIDTH-1:0] result [rows_after(l + 1)];

      for (genvar r = 0; r < COUNT; r++) begin : g_source
        if (l == 0) begin : g_partial
          assign source[r] = partial[r];
        end else if (l == SPLIT_LEVEL) begin : g_registered
          assign source[r] = {split_q[c][r], 1'b0};
        end else begin : g_previous
          assign source[r] = g_level[l-1].result[r];
        end
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        assign result[2*g]   = source[3*g] ^ source[3*g+1] ^ source[3*g+2];
        assign result[2*g+1] = ((source[3*g] & source[3*g+1]) | (source[3*g] & source[3*g+2]) | (source[3*g+1] & source[3*g+2])) << 1;
      end

      for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : g_pass
        assign result[r-GROUPS] = source[r];
      end
    end

    for (genvar r = 0; r < SPLIT_ROWS; r++) begin : g_split
      assign split_rows[c][r] = g_level[SPLIT_LEVEL-1].result[r][SUM_WIDTH-1:1];
    end

    assign final_rows[c][0] = g_level[LEVELS-1].result[0];
    assign final_rows[c][1] = g_level[LEVELS-1].result[1];
  end

  // Column 0 holds a single bit at the split, and it reaches only bit 0 of
  // the final sum, opposite a zero in the carry row. Nothing reads that sum
  // bit, so the rows are kept from bit 1 up. The rows are gathered into one
  // packed word by the generate loop above and registered whole, since
  // Icarus takes no element of a packed array under loop indices.
  always_ff @(posedge gated_clk[1]) begin
    split_q <= split_rows;
  end

  always_ff @(posedge gated_clk[1]) begin
    if (reset) begin
      tree_position <= '0;
    end else begin
      tree_position <= operand_position;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: last reduction and segment sums
  // ----------------------------------------------------------------------

  // The final add runs as four segments with no carry between them: bits
  // 7:0 and 14:8, which only give the carry into the result, and the two
  // halves of the result. Stage 4 adds the carries. Synthesis maps a
  // whole-width add as ripple carry, which does not fit one cycle.
  localparam int MIDDLE = OUT_WIDTH / 2;
  localparam int TOP    = OUT_WIDTH - MIDDLE;

  logic [1:0]             low_carry_q;
  logic [1:0]             next_carry_q;
  logic [1:0]             next_ones_q;
  logic [1:0][MIDDLE:0]   middle_q;
  logic [1:0][TOP-1:0]    top_q;
  logic [OUT_WIDTH-1:0]   product [2];
  logic [5:0]             sum_position;

  for (genvar c = 0; c < 2; c++) begin : g_segment
    logic [8:0]      low_sum;
    logic [7:0]      next_sum;
    logic [MIDDLE:0] middle_sum;
    logic [TOP-1:0]  top_sum;

    assign low_sum    = {1'b0, final_rows[c][0][7:0]} + {1'b0, final_rows[c][1][7:0]};
    assign next_sum   = {1'b0, final_rows[c][0][14:8]} + {1'b0, final_rows[c][1][14:8]};
    assign middle_sum = {1'b0, final_rows[c][0][15 +: MIDDLE]} + {1'b0, final_rows[c][1][15 +: MIDDLE]};
    assign top_sum    = final_rows[c][0][SUM_WIDTH-1 -: TOP] + final_rows[c][1][SUM_WIDTH-1 -: TOP];

    always_ff @(posedge gated_clk[2]) begin
      low_carry_q[c]  <= low_sum[8];
      next_carry_q[c] <= next_sum[7];
      next_ones_q[c]  <= &next_sum[6:0];
      middle_q[c]     <= middle_sum;
      top_q[c]        <= top_sum;
    end
  end

  always_ff @(posedge gated_clk[2]) begin
    if (reset) begin
      sum_position <= '0;
    end else begin
      sum_position <= tree_position;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4: carries and result
  // ----------------------------------------------------------------------

  for (genvar c = 0; c < 2; c++) begin : g_carry
    logic              middle_carry_in;
    logic              top_carry_in;
    logic [MIDDLE-1:0] middle;
    logic [TOP-1:0]    top;

    assign middle_carry_in = next_carry_q[c] | (next_ones_q[c] & low_carry_q[c]);
    assign top_carry_in    = middle_q[c][MIDDLE] | (&middle_q[c][MIDDLE-1:0] & middle_carry_in);
    assign middle          = middle_q[c][MIDDLE-1:0] + MIDDLE'(middle_carry_in);
    assign top             = top_q[c] + TOP'(top_carry_in);
    assign product[c]      = {top, middle};
  end

  always_ff @(posedge gated_clk[3]) begin
    out_re <= product[0];
    out_im <= product[1];
  end

  always_ff @(posedge gated_clk[3]) begin
    if (reset) begin
      out_position <= '0;
    end else begin
      out_position <= sum_position;
    end
  end

endmodule
