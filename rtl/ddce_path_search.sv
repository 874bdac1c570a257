// ----------------------------------------------------------------------
// ddce_path_search.sv: path search over the transform output
// ----------------------------------------------------------------------

module ddce_path_search (
  input  logic             clk,
  input  logic             reset,
  input  logic             pipe_en,
  input  logic             scan_en,
  input  logic             out_valid,
  input  logic [5:0]       out_position,
  input  logic [19:0]      out_re,
  input  logic [19:0]      out_im,
  input  logic [5:0]       out_tag,
  input  logic [7:0]       threshold,
  output logic             list_valid,
  output logic             list_antenna,
  output logic [3:0]       list_kept,
  output logic [3:0][4:0]  list_row,
  output logic [3:0][5:0]  list_bin,
  output logic [3:0][31:0] list_power,
  output logic [31:0]      noise_mean
);

  // ====================================================================
  // Cell power
  // ====================================================================

  logic        power_valid;
  logic [5:0]  power_position;
  logic [31:0] power_value;
  logic [5:0]  power_tag;

  ddce_search_power u_power (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_valid     (out_valid),
    .in_position  (out_position),
    .in_re        (out_re),
    .in_im        (out_im),
    .in_tag       (out_tag),
    .out_valid    (power_valid),
    .out_position (power_position),
    .out_power    (power_value),
    .out_tag      (power_tag)
  );

  // ====================================================================
  // Noise mean
  // ====================================================================

  logic [31:0] mean;

  ddce_search_noise_sum u_noise_sum (
    .clk         (clk),
    .reset       (reset),
    .pipe_en     (pipe_en),
    .scan_en     (scan_en),
    .in_valid    (power_valid),
    .in_position (power_position),
    .in_power    (power_value),
    .in_tag      (power_tag),
    .mean        (mean)
  );

  // ====================================================================
  // Row reorder
  // ====================================================================

  logic        row_valid;
  logic [5:0]  row_bin;
  logic [31:0] row_power;
  logic [5:0]  row_tag;

  ddce_search_reorder u_reorder (
    .clk         (clk),
    .reset       (reset),
    .pipe_en     (pipe_en),
    .scan_en     (scan_en),
    .in_valid    (power_valid),
    .in_position (power_position),
    .in_power    (power_value),
    .in_tag      (power_tag),
    .out_valid   (row_valid),
    .out_bin     (row_bin),
    .out_power   (row_power),
    .out_tag     (row_tag)
  );

  // ====================================================================
  // Local maximum
  // ====================================================================

  logic        candidate_valid;
  logic        candidate_maximum;
  logic        candidate_last;
  logic        candidate_antenna;
  logic [4:0]  candidate_row;
  logic [5:0]  candidate_bin;
  logic [31:0] candidate_power;

  ddce_search_local_max u_local_max (
    .clk         (clk),
    .reset       (reset),
    .pipe_en     (pipe_en),
    .scan_en     (scan_en),
    .in_valid    (row_valid),
    .in_bin      (row_bin),
    .in_power    (row_power),
    .in_tag      (row_tag),
    .out_valid   (candidate_valid),
    .out_maximum (candidate_maximum),
    .out_last    (candidate_last),
    .out_antenna (candidate_antenna),
    .out_row     (candidate_row),
    .out_bin     (candidate_bin),
    .out_power   (candidate_power)
  );

  // ====================================================================
  // Top four
  // ====================================================================

  logic             done;
  logic             done_antenna;
  logic [3:0]       done_present;
  logic [3:0][4:0]  done_row;
  logic [3:0][5:0]  done_bin;
  logic [3:0][31:0] done_power;

  ddce_search_top_four u_top_four (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .in_valid     (candidate_valid),
    .in_maximum   (candidate_maximum),
    .in_last      (candidate_last),
    .in_antenna   (candidate_antenna),
    .in_row       (candidate_row),
    .in_bin       (candidate_bin),
    .in_power     (candidate_power),
    .done         (done),
    .done_antenna (done_antenna),
    .done_present (done_present),
    .done_row     (done_row),
    .done_bin     (done_bin),
    .done_power   (done_power)
  );

  // ====================================================================
  // Threshold
  // ====================================================================

  ddce_search_threshold u_threshold (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .threshold    (threshold),
    .mean         (mean),
    .in_valid     (done),
    .in_antenna   (done_antenna),
    .in_present   (done_present),
    .in_row       (done_row),
    .in_bin       (done_bin),
    .in_power     (done_power),
    .list_valid   (list_valid),
    .list_antenna (list_antenna),
    .list_kept    (list_kept),
    .list_row     (list_row),
    .list_bin     (list_bin),
    .list_power   (list_power),
    .noise_mean   (noise_mean)
  );

endmodule
