// ----------------------------------------------------------------------
// ddce_refine_power.sv: shared offset power and best-offset compare
// ----------------------------------------------------------------------

module ddce_refine_power #(
  parameter int LANES = 3
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    pipe_en,
  input  logic                    scan_en,
  input  logic                    load,
  input  logic [2:0]              load_pass,
  input  logic                    load_antenna,
  input  logic [1:0]              load_slot,
  input  logic [9:0]              load_base,
  input  logic [LANES-1:0][31:0]  result_re,
  input  logic [LANES-1:0][31:0]  result_im,
  output logic                    done,
  output logic                    done_antenna,
  output logic [1:0]              done_slot,
  output logic [31:0]             done_re,
  output logic [31:0]             done_im,
  output logic [9:0]              done_doppler
);

  localparam int PASSES = (16 + LANES - 1) / LANES;
  localparam int WIDTH  = 64;
  localparam int ROWS   = 62;
  localparam int NODES  = 3 * ROWS - 4;

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Lane walk
  // ====================================================================

  // The lane results stay in their registers for a whole pass, so the
  // lanes are taken one per cycle. Offsets past 15 in the last pass are
  // skipped.
  logic       walking;
  logic [1:0] lane;
  logic [1:0] lane_final;
  logic [2:0] pass;
  logic       antenna;
  logic [1:0] slot;
  logic [9:0] base;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walking <= 1'b0;
      lane    <= '0;
    end else if (load) begin
      walking <= 1'b1;
      lane    <= '0;
    end else if (walking) begin
      walking <= lane != lane_final;
      lane    <= lane + 2'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      pass       <= load_pass;
      antenna    <= load_antenna;
      slot       <= load_slot;
      base       <= load_base;
      lane_final <= 2'(load_pass == 3'(PASSES - 1) ? 16 - (PASSES - 1) * LANES - 1 : LANES - 1);
    end
  end

  // ====================================================================
  // Lane select
  // ====================================================================

  logic        select_valid;
  logic        select_first;
  logic        select_last;
  logic        select_antenna;
  logic [1:0]  select_slot;
  logic [9:0]  select_doppler;
  logic [31:0] select_re;
  logic [31:0] select_im;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= walking;
    end
  end

  always_ff @(posedge gated_clk) begin
    select_first   <= pass == 3'd0 && lane == 2'd0;
    select_last    <= pass == 3'(PASSES - 1) && lane == lane_final;
    select_antenna <= antenna;
    select_slot    <= slot;
    select_doppler <= base + 10'(lane);
    select_re      <= result_re[lane];
    select_im      <= result_im[lane];
  end

  // ====================================================================
  // Magnitude
  // ====================================================================

  logic        entry_valid;
  logic        entry_first;
  logic        entry_last;
  logic        entry_antenna;
  logic [1:0]  entry_slot;
  logic [9:0]  entry_doppler;
  logic [31:0] entry_re;
  logic [31:0] entry_im;
  logic [30:0] entry_re_magnitude;
  logic [30:0] entry_im_magnitude;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= select_valid;
    end
  end

  // A lane sum stays below 2^31 in magnitude, so 31 bits hold it.
  always_ff @(posedge gated_clk) begin
    entry_first        <= select_first;
    entry_last         <= select_last;
    entry_antenna      <= select_antenna;
    entry_slot         <= select_slot;
    entry_doppler      <= select_doppler;
    entry_re           <= select_re;
    entry_im           <= select_im;
    entry_re_magnitude <= select_re[31] ? 31'(-select_re) : select_re[30:0];
    entry_im_magnitude <= select_im[31] ? 31'(-select_im) : select_im[30:0];
  end

  // ====================================================================
  // Squares in carry-save form
  // ====================================================================

  // Row i of a square holds a_i at bit 2i and a_i a_j at bit i + j + 1
  // for every j above i, which halves the partial products.
  logic [NODES-1:0][WIDTH-1:0] node;

  always_comb begin
    node = '0;

    // partial products
    for (int i = 0; i < 31; i++) begin
      node[i]      = entry_re_magnitude[i]
                   ? ((WIDTH'(entry_re_magnitude) >> (i + 1)) << (2 * i + 2)) | (WIDTH'(1) << (2 * i))
                   : '0;
      node[31 + i] = entry_im_magnitude[i]
                   ? ((WIDTH'(entry_im_magnitude) >> (i + 1)) << (2 * i + 2)) | (WIDTH'(1) << (2 * i))
                   : '0;
    end

    // three-to-two compressors
    for (int j = 0; j < ROWS - 2; j++) begin
      node[ROWS + 2 * j]     = node[3 * j] ^ node[3 * j + 1] ^ node[3 * j + 2];
      node[ROWS + 2 * j + 1] = ((node[3 * j] & node[3 * j + 1])
                               | (node[3 * j] & node[3 * j + 2])
                               | (node[3 * j + 1] & node[3 * j + 2])) << 1;
    end
  end

  // ====================================================================
  // Power, two stages of 32-bit add
  // ====================================================================

  logic              square_valid;
  logic              square_first;
  logic              square_last;
  logic              square_antenna;
  logic [1:0]        square_slot;
  logic [9:0]        square_doppler;
  logic [31:0]       square_re;
  logic [31:0]       square_im;
  logic [WIDTH-1:0]  square_sum;
  logic [WIDTH-1:0]  square_carry;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      square_valid <= 1'b0;
    end else begin
      square_valid <= entry_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    square_first   <= entry_first;
    square_last    <= entry_last;
    square_antenna <= entry_antenna;
    square_slot    <= entry_slot;
    square_doppler <= entry_doppler;
    square_re      <= entry_re;
    square_im      <= entry_im;
    square_sum     <= node[NODES-2];
    square_carry   <= node[NODES-1];
  end

  logic        half_valid;
  logic        half_first;
  logic        half_last;
  logic        half_antenna;
  logic [1:0]  half_slot;
  logic [9:0]  half_doppler;
  logic [31:0] half_re;
  logic [31:0] half_im;
  logic [32:0] half_low;
  logic [31:0] half_high;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= square_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    half_first   <= square_first;
    half_last    <= square_last;
    half_antenna <= square_antenna;
    half_slot    <= square_slot;
    half_doppler <= square_doppler;
    half_re      <= square_re;
    half_im      <= square_im;
    half_low     <= 33'(square_sum[31:0]) + 33'(square_carry[31:0]);
    half_high    <= square_sum[63:32] + square_carry[63:32];
  end

  logic        power_valid;
  logic        power_first;
  logic        power_last;
  logic        power_antenna;
  logic [1:0]  power_slot;
  logic [9:0]  power_doppler;
  logic [31:0] power_re;
  logic [31:0] power_im;
  logic [63:0] power;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= half_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    power_first   <= half_first;
    power_last    <= half_last;
    power_antenna <= half_antenna;
    power_slot    <= half_slot;
    power_doppler <= half_doppler;
    power_re      <= half_re;
    power_im      <= half_im;
    power         <= {half_high + 32'(half_low[32]), half_low[31:0]};
  end

  // ====================================================================
  // Best offset
  // ====================================================================

  // Offsets come in rising order and only a strictly larger power
  // replaces the best, so a tie keeps the lower offset. The compare
  // drives the enable of the best-offset clock gate, not 140 enable
  // multiplexers.
  logic [63:0] best_power;
  logic        replace;
  logic        best_enable;
  logic        best_clk;

  assign replace     = power_first || power > best_power;
  assign best_enable = pipe_en && power_valid && replace;

  ddce_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (best_enable),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= power_valid && power_last;
    end
  end

  always_ff @(posedge best_clk) begin
    best_power   <= power;
    done_re      <= power_re;
    done_im      <= power_im;
    done_doppler <= power_doppler;
  end

  always_ff @(posedge gated_clk) begin
    if (power_valid) begin
      done_antenna <= power_antenna;
      done_slot    <= power_slot;
    end
  end

endmodule
