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

  localparam int PASSES     = (16 + LANES - 1) / LANES;
  localparam int WIDTH      = 64;
  localparam int ROWS       = 31;
  localparam int KEPT_ROWS  = 7;
  localparam int FIRST_STEP = ROWS - KEPT_ROWS;
  localparam int ROW_NODES  = ROWS + 2 * FIRST_STEP;
  localparam int SUM_ROWS   = KEPT_ROWS + 2;
  localparam int SUM_NODES  = 3 * SUM_ROWS - 4;

  // ====================================================================
  // Clock gates
  // ====================================================================

  logic                 gated_clk;
  logic                 select_clk;
  logic                 magnitude_clk;
  logic [KEPT_ROWS-1:0] rows_clk;
  logic [1:0]           square_clk;
  logic [1:0]           half_clk;
  logic                 power_clk;
  logic [2:0]           best_clk;
  logic                 walking;
  logic                 select_valid;
  logic                 entry_valid;
  logic                 rows_valid;
  logic                 square_valid;
  logic                 square_pair;
  logic                 half_valid;
  logic                 replace;
  logic                 select_enable;
  logic                 magnitude_enable;
  logic                 rows_enable;
  logic                 square_enable;
  logic                 half_enable;
  logic                 power_enable;
  logic                 best_enable;

  assign select_enable    = pipe_en && walking;
  assign magnitude_enable = pipe_en && select_valid;
  assign rows_enable      = pipe_en && entry_valid;
  assign square_enable    = pipe_en && rows_valid;
  assign half_enable      = pipe_en && square_valid && square_pair;
  assign power_enable     = pipe_en && half_valid;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  ddce_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  ddce_clock_gate u_magnitude_gate (
    .clk         (clk),
    .enable      (magnitude_enable),
    .test_enable (scan_en),
    .gated_clk   (magnitude_clk)
  );

  for (genvar r = 0; r < KEPT_ROWS; r++) begin : g_rows_gate
    ddce_clock_gate u_rows_gate (
      .clk         (clk),
      .enable      (rows_enable),
      .test_enable (scan_en),
      .gated_clk   (rows_clk[r])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : g_pair_gate
    ddce_clock_gate u_square_gate (
      .clk         (clk),
      .enable      (square_enable),
      .test_enable (scan_en),
      .gated_clk   (square_clk[h])
    );

    ddce_clock_gate u_half_gate (
      .clk         (clk),
      .enable      (half_enable),
      .test_enable (scan_en),
      .gated_clk   (half_clk[h])
    );
  end

  ddce_clock_gate u_power_gate (
    .clk         (clk),
    .enable      (power_enable),
    .test_enable (scan_en),
    .gated_clk   (power_clk)
  );

  for (genvar b = 0; b < 3; b++) begin : g_best_gate
    ddce_clock_gate u_best_gate (
      .clk         (clk),
      .enable      (best_enable),
      .test_enable (scan_en),
      .gated_clk   (best_clk[b])
    );
  end

  // ====================================================================
  // Lane walk
  // ====================================================================

  // One lane result every two cycles, real part first. The lane results
  // and the path registers below hold for a whole pass, so the best
  // stage reads them again instead of carrying them down the pipeline.
  // Offsets past 15 in the last pass are skipped. The final lane is
  // decoded from the pass rather than registered, since with LANES at 2 or
  // 4 it is a constant.
  logic       imaginary;
  logic [1:0] lane;
  logic [1:0] lane_final;
  logic [2:0] pass;
  logic       antenna;
  logic [1:0] slot;
  logic [9:0] base;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walking   <= 1'b0;
      imaginary <= 1'b0;
      lane      <= '0;
    end else if (load) begin
      walking   <= 1'b1;
      imaginary <= 1'b0;
      lane      <= '0;
    end else if (walking) begin
      walking   <= !(imaginary && lane == lane_final);
      imaginary <= !imaginary;
      if (imaginary) begin
        lane <= lane + 2'd1;
      end
    end
  end

  assign lane_final = 2'(pass == 3'(PASSES - 1) ? 16 - (PASSES - 1) * LANES - 1 : LANES - 1);

  always_ff @(posedge gated_clk) begin
    if (load) begin
      pass    <= load_pass;
      antenna <= load_antenna;
      slot    <= load_slot;
      base    <= load_base;
    end
  end

  // ====================================================================
  // Operand select
  // ====================================================================

  logic        select_imaginary;
  logic        select_first;
  logic        select_last;
  logic [1:0]  select_lane;
  logic [31:0] select_operand;

  always_ff @(posedge select_clk) begin
    select_imaginary <= imaginary;
    select_first     <= pass == 3'd0 && lane == 2'd0;
    select_last      <= pass == 3'(PASSES - 1) && lane == lane_final;
    select_lane      <= lane;
    select_operand   <= imaginary ? result_im[lane] : result_re[lane];
  end

  // ====================================================================
  // Magnitude
  // ====================================================================

  logic        entry_imaginary;
  logic        entry_first;
  logic        entry_last;
  logic [1:0]  entry_lane;
  logic [30:0] entry_magnitude;

  // A lane sum stays below 2^31 in magnitude, so 31 bits hold it.
  always_ff @(posedge magnitude_clk) begin
    entry_imaginary <= select_imaginary;
    entry_first     <= select_first;
    entry_last      <= select_last;
    entry_lane      <= select_lane;
    entry_magnitude <= select_operand[31] ? 31'(-select_operand) : select_operand[30:0];
  end

  // ====================================================================
  // Square rows
  // ====================================================================

  // Row i of the square holds a_i at bit 2i and a_i a_j at bit i + j + 1
  // for every j above i, which halves the partial products. The first
  // compressors run here, and the rows left are registered.
  logic [ROW_NODES-1:0][WIDTH-1:0] row_node;

  always_comb begin
    row_node = '0;

    // partial products
    for (int i = 0; i < ROWS; i++) begin
      row_node[i] = entry_magnitude[i]
                  ? ((WIDTH'(entry_magnitude) >> (i + 1)) << (2 * i + 2)) | (WIDTH'(1) << (2 * i))
                  : '0;
    end

    // three-to-two compressors
    for (int j = 0; j < FIRST_STEP; j++) begin
      row_node[ROWS + 2 * j]     = row_node[3 * j] ^ row_node[3 * j + 1] ^ row_node[3 * j + 2];
      row_node[ROWS + 2 * j + 1] = ((row_node[3 * j] & row_node[3 * j + 1])
                                   | (row_node[3 * j] & row_node[3 * j + 2])
                                   | (row_node[3 * j + 1] & row_node[3 * j + 2])) << 1;
    end
  end

  logic                            rows_imaginary;
  logic                            rows_first;
  logic                            rows_last;
  logic [1:0]                      rows_lane;
  logic [KEPT_ROWS-1:0][WIDTH-1:0] rows;

  always_ff @(posedge rows_clk[0]) begin
    rows_imaginary <= entry_imaginary;
    rows_first     <= entry_first;
    rows_last      <= entry_last;
    rows_lane      <= entry_lane;
  end

  for (genvar r = 0; r < KEPT_ROWS; r++) begin : g_rows
    always_ff @(posedge rows_clk[r]) begin
      rows[r] <= row_node[3 * FIRST_STEP + r];
    end
  end

  // ====================================================================
  // Pair sum in carry-save form
  // ====================================================================

  // The real square is held in carry-save form and joins the tree of
  // the imaginary square in the next cycle, so one final add serves
  // both.
  logic [SUM_NODES-1:0][WIDTH-1:0] sum_node;
  logic [WIDTH-1:0]                square_sum;
  logic [WIDTH-1:0]                square_carry;

  always_comb begin
    sum_node = '0;

    sum_node[0] = rows_imaginary ? square_sum : '0;
    sum_node[1] = rows_imaginary ? square_carry : '0;
    for (int r = 0; r < KEPT_ROWS; r++) begin
      sum_node[2 + r] = rows[r];
    end

    // three-to-two compressors
    for (int j = 0; j < SUM_ROWS - 2; j++) begin
      sum_node[SUM_ROWS + 2 * j]     = sum_node[3 * j] ^ sum_node[3 * j + 1] ^ sum_node[3 * j + 2];
      sum_node[SUM_ROWS + 2 * j + 1] = ((sum_node[3 * j] & sum_node[3 * j + 1])
                                       | (sum_node[3 * j] & sum_node[3 * j + 2])
                                       | (sum_node[3 * j + 1] & sum_node[3 * j + 2])) << 1;
    end
  end

  logic       square_first;
  logic       square_last;
  logic [1:0] square_lane;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      select_valid <= 1'b0;
      entry_valid  <= 1'b0;
      rows_valid   <= 1'b0;
      square_valid <= 1'b0;
      half_valid   <= 1'b0;
    end else begin
      select_valid <= walking;
      entry_valid  <= select_valid;
      rows_valid   <= entry_valid;
      square_valid <= rows_valid;
      half_valid   <= square_valid && square_pair;
    end
  end

  always_ff @(posedge square_clk[0]) begin
    square_pair  <= rows_imaginary;
    square_first <= rows_first;
    square_last  <= rows_last;
    square_lane  <= rows_lane;
    square_sum   <= sum_node[SUM_NODES-2];
  end

  always_ff @(posedge square_clk[1]) begin
    square_carry <= sum_node[SUM_NODES-1];
  end

  // ====================================================================
  // Power, two stages of 32-bit add
  // ====================================================================

  logic        half_first;
  logic        half_last;
  logic [1:0]  half_lane;
  logic [32:0] half_low;
  logic [31:0] half_high;

  always_ff @(posedge half_clk[0]) begin
    half_first <= square_first;
    half_last  <= square_last;
    half_lane  <= square_lane;
    half_low   <= 33'(square_sum[31:0]) + 33'(square_carry[31:0]);
  end

  always_ff @(posedge half_clk[1]) begin
    half_high <= square_sum[63:32] + square_carry[63:32];
  end

  logic        power_valid;
  logic        power_first;
  logic        power_last;
  logic [1:0]  power_lane;
  logic [63:0] power;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= half_valid;
    end
  end

  always_ff @(posedge power_clk) begin
    power_first <= half_first;
    power_last  <= half_last;
    power_lane  <= half_lane;
    power       <= {half_high + 32'(half_low[32]), half_low[31:0]};
  end

  // ====================================================================
  // Best offset
  // ====================================================================

  // Offsets come in rising order and only a strictly larger power
  // replaces the best, so a tie keeps the lower offset. The compare
  // drives the enable of the best-offset clock gates, not 140 enable
  // multiplexers.
  logic [63:0] best_power;

  assign replace     = power_first || power > best_power;
  assign best_enable = pipe_en && power_valid && replace;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= power_valid && power_last;
    end
  end

  always_ff @(posedge best_clk[0]) begin
    best_power <= power;
  end

  always_ff @(posedge best_clk[1]) begin
    done_re      <= result_re[power_lane];
    done_doppler <= base + 10'(power_lane);
  end

  always_ff @(posedge best_clk[2]) begin
    done_im <= result_im[power_lane];
  end

  always_ff @(posedge gated_clk) begin
    if (power_valid && power_last) begin
      done_antenna <= antenna;
      done_slot    <= slot;
    end
  end

endmodule
