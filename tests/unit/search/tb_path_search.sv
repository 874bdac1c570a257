// ----------------------------------------------------------------------
// tb_path_search.sv: path search against the reference model
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_path_search;

  // ====================================================================
  // Sizes
  // ====================================================================

  localparam int FRAMES    = 5;
  localparam int CELLS     = FRAMES * 2 * 2048;
  localparam int LISTS     = FRAMES * 2;
  localparam int IDLE_ROWS = 3;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic             clk = 1'b0;
  logic             reset;
  logic             pipe_en;
  logic             out_valid;
  logic [5:0]       out_position;
  logic [19:0]      out_re;
  logic [19:0]      out_im;
  logic [5:0]       out_tag;
  logic [7:0]       threshold;
  logic             list_valid;
  logic             list_antenna;
  logic [3:0]       list_kept;
  logic [3:0][4:0]  list_row;
  logic [3:0][5:0]  list_bin;
  logic [3:0][31:0] list_power;
  logic [31:0]      noise_mean;

  ddce_path_search u_dut (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (1'b0),
    .out_valid    (out_valid),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_tag      (out_tag),
    .threshold    (threshold),
    .list_valid   (list_valid),
    .list_antenna (list_antenna),
    .list_kept    (list_kept),
    .list_row     (list_row),
    .list_bin     (list_bin),
    .list_power   (list_power),
    .noise_mean   (noise_mean)
  );

  always #0.5 clk = !clk;

  // ====================================================================
  // Vectors
  // ====================================================================

  logic [45:0] stimulus   [CELLS];
  logic [7:0]  thresholds [FRAMES];
  logic [47:0] expected   [LISTS * 6];
  int          stall_percent;
  int          seed;

  initial begin
    $readmemh("stimulus.hex", stimulus);
    $readmemh("thresholds.hex", thresholds);
    $readmemh("expected.hex", expected);
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  // ====================================================================
  // Transform output stream
  // ====================================================================

  // The stream advances only on enabled edges, as the gated transform
  // does. Idle gaps between frames are whole rows so that positions
  // stay aligned to the free-running slot count.
  int cell_index;
  int idle;

  initial begin
    reset     = 1'b1;
    pipe_en   = 1'b1;
    out_valid = 1'b0;
    cell_index = 0;
    idle      = 64 * IDLE_ROWS;
    repeat (4) @(posedge clk);
    #0.1 reset = 1'b0;
    forever begin
      @(posedge clk);
      if (pipe_en) begin
        if (idle > 0) begin
          idle = idle - 1;
        end else if (cell_index < CELLS) begin
          cell_index = cell_index + 1;
          if (cell_index % 4096 == 0) begin
            idle = 64 * ($urandom_range(0, 2));
          end
        end
      end
      #0.1;
      pipe_en = $urandom_range(0, 99) >= stall_percent;
      if (idle == 0 && cell_index < CELLS) begin
        out_valid    = 1'b1;
        out_position = 6'(cell_index % 64);
        out_tag      = stimulus[cell_index][45:40];
        out_re       = stimulus[cell_index][39:20];
        out_im       = stimulus[cell_index][19:0];
      end else begin
        out_valid = 1'b0;
      end
    end
  end

  // The factor of a frame holds until its second list is out.
  int lists_seen;

  always_comb begin
    threshold = thresholds[lists_seen / 2 < FRAMES ? lists_seen / 2 : FRAMES - 1];
  end

  // ====================================================================
  // List check
  // ====================================================================

  int errors;

  initial begin
    lists_seen = 0;
    errors     = 0;
  end

  always @(posedge clk) begin
    if (!reset && pipe_en && list_valid) begin
      logic [47:0] head;
      logic [3:0]  present;
      head    = expected[lists_seen * 6];
      present = head[7:4];
      if (list_antenna != head[8] || list_kept != head[3:0]) begin
        $display("FAIL list %0d: antenna %0d kept %b, expected antenna %0d kept %b",
                 lists_seen, list_antenna, list_kept, head[8], head[3:0]);
        errors = errors + 1;
      end
      for (int i = 0; i < 4; i++) begin
        logic [47:0] entry;
        entry = expected[lists_seen * 6 + 1 + i];
        if (present[i] && {list_row[i], list_bin[i], list_power[i]} != entry[42:0]) begin
          $display("FAIL list %0d slot %0d: row %0d bin %0d power %0d, expected row %0d bin %0d power %0d",
                   lists_seen, i, list_row[i], list_bin[i], list_power[i],
                   entry[42:38], entry[37:32], entry[31:0]);
          errors = errors + 1;
        end
      end
      if (noise_mean != expected[lists_seen * 6 + 5][31:0]) begin
        $display("FAIL list %0d: noise mean %0d, expected %0d",
                 lists_seen, noise_mean, expected[lists_seen * 6 + 5][31:0]);
        errors = errors + 1;
      end
      lists_seen = lists_seen + 1;
    end
  end

  // ====================================================================
  // End of test
  // ====================================================================

  initial begin
    wait (lists_seen == LISTS);
    repeat (300) @(posedge clk);
    if (lists_seen != LISTS) begin
      $display("FAIL %0d lists, expected %0d", lists_seen, LISTS);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS path search: %0d lists, stall %0d%%", lists_seen, stall_percent);
    end else begin
      $display("FAIL path search: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL time-out after %0d lists", lists_seen);
    $finish;
  end

endmodule
