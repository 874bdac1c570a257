// ----------------------------------------------------------------------
// tb_ddce_fft64.sv: transform unit testbench against the model
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ddce_fft64;

  localparam int MAX_CYCLES  = 65536;
  localparam int MAX_OUTPUTS = 65536;
  localparam int MAX_ERRORS  = 10;

  // ----------------------------------------------------------------------
  // Design under test
  // ----------------------------------------------------------------------

  logic        clk;
  logic        reset;
  logic        pipe_en;
  logic        in_valid;
  logic [5:0]  in_k;
  logic [15:0] in_re;
  logic [15:0] in_im;
  logic [7:0]  in_tag;
  logic        out_valid;
  logic [5:0]  out_position;
  logic [19:0] out_re;
  logic [19:0] out_im;
  logic [7:0]  out_tag;

  ddce_fft64 #(
    .TAG_WIDTH (8)
  ) dut (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_k         (in_k),
    .in_re        (in_re),
    .in_im        (in_im),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im),
    .out_tag      (out_tag)
  );

  // ----------------------------------------------------------------------
  // Vectors
  // ----------------------------------------------------------------------

  logic [47:0] stimulus [MAX_CYCLES];
  logic [55:0] expected [MAX_OUTPUTS];
  logic [31:0] sizes    [2];
  string       vectors;
  int          stall_percent;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "no +vectors=DIR given");
    end
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    $readmemh({vectors, "/sizes.hex"}, sizes);
    $readmemh({vectors, "/stimulus.hex"}, stimulus, 0, sizes[0] - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, sizes[1] - 1);
  end

  // ----------------------------------------------------------------------
  // Clock, reset and enable
  // ----------------------------------------------------------------------

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // pipe_en is high during reset, as the enable register resets to 1
  int reset_cycles;

  initial begin
    reset        = 1'b1;
    pipe_en      = 1'b1;
    reset_cycles = 0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_cycles <= reset_cycles + 1;
      reset        <= reset_cycles < 3;
    end else begin
      pipe_en <= $urandom_range(99) >= stall_percent;
    end
  end

  // ----------------------------------------------------------------------
  // Driver
  // ----------------------------------------------------------------------

  int cycle;

  always_comb begin
    {in_valid, in_tag, in_k, in_im, in_re} = stimulus[cycle][46:0];
  end

  initial cycle = 0;

  always @(posedge clk) begin
    if (!reset && pipe_en && cycle < sizes[0] - 1) begin
      cycle <= cycle + 1;
    end
  end

  // ----------------------------------------------------------------------
  // Checker
  // ----------------------------------------------------------------------

  int    outputs;
  int    errors;
  int    enabled_edges;
  int    first_input_edge;
  int    first_output_edge;
  logic [7:0]  expected_tag;
  logic [5:0]  expected_position;
  logic [19:0] expected_im;
  logic [19:0] expected_re;

  initial begin
    outputs           = 0;
    errors            = 0;
    enabled_edges     = 0;
    first_input_edge  = -1;
    first_output_edge = -1;
  end

  always @(posedge clk) begin
    if (!reset && pipe_en) begin
      enabled_edges <= enabled_edges + 1;
      if (in_valid && first_input_edge < 0) begin
        first_input_edge <= enabled_edges;
      end
      if (out_valid) begin
        if (first_output_edge < 0) begin
          first_output_edge <= enabled_edges;
        end
        {expected_tag, expected_position, expected_im, expected_re} = expected[outputs][53:0];
        if (outputs >= sizes[1]) begin
          errors = errors + 1;
          $display("ERROR output %0d: more outputs than expected", outputs);
        end else if (out_position != expected_position || out_tag != expected_tag ||
                     out_re != expected_re || out_im != expected_im) begin
          errors = errors + 1;
          if (errors <= MAX_ERRORS) begin
            $display("ERROR output %0d: position %0d tag %02x (%0d, %0d), expected position %0d tag %02x (%0d, %0d)",
                     outputs, out_position, out_tag, $signed(out_re), $signed(out_im),
                     expected_position, expected_tag, $signed(expected_re), $signed(expected_im));
          end
        end
        outputs <= outputs + 1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Result
  // ----------------------------------------------------------------------

  initial begin
    wait (!reset);
    wait (cycle == sizes[0] - 1);
    repeat (8) @(posedge clk);
    $display("latency %0d enabled cycles (LATENCY %0d), %0d of %0d outputs, %0d errors",
             first_output_edge - first_input_edge, dut.LATENCY, outputs, sizes[1], errors);
    if (first_output_edge - first_input_edge != dut.LATENCY) begin
      $fatal(1, "FAIL: latency differs from LATENCY");
    end
    if (outputs != sizes[1] || errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
