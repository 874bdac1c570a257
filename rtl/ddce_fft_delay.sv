// ----------------------------------------------------------------------
// ddce_fft_delay.sv: gated shift register for transform feedback
// ----------------------------------------------------------------------

module ddce_fft_delay #(
  parameter int WIDTH      = 34,
  parameter int DEPTH      = 32,
  parameter bit RESETTABLE = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             pipe_en,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // Narrow lines share one gate between several taps, so that each gate
  // drives between 32 and 64 flops where the line is long enough.
  localparam int TAPS_PER_GATE = (WIDTH >= 32) ? 1 : 64 / WIDTH;
  localparam int GATES         = (DEPTH + TAPS_PER_GATE - 1) / TAPS_PER_GATE;

  logic [GATES-1:0] gated_clk;

  // ----------------------------------------------------------------------
  // Clock gates
  // ----------------------------------------------------------------------

  for (genvar g = 0; g < GATES; g++) begin : g_gate
    ddce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (pipe_en),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[g])
    );
  end

  // ----------------------------------------------------------------------
  // Taps
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < DEPTH; i++) begin : g_tap
    logic [WIDTH-1:0] value;
    logic [WIDTH-1:0] next_value;

    if (i == 0) begin : g_first
      assign next_value = in_data;
    end else begin : g_next
      assign next_value = g_tap[i-1].value;
    end

    if (RESETTABLE) begin : g_reset
      always_ff @(posedge gated_clk[i / TAPS_PER_GATE]) begin
        if (reset) begin
          value <= '0;
        end else begin
          value <= next_value;
        end
      end
    end else begin : g_plain
      always_ff @(posedge gated_clk[i / TAPS_PER_GATE]) begin
        value <= next_value;
      end
    end
  end

  assign out_data = g_tap[DEPTH-1].value;

endmodule
