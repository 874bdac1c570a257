// ----------------------------------------------------------------------
// ddce_reset_sync.sv: reset pin synchronizer
// ----------------------------------------------------------------------

module ddce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage1;

  // Plain flops only: the pin is sampled like any asynchronous input and the
  // internal reset is synchronous, because ASAP7 scan flops have no reset pin.
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    reset  <= stage1;
  end

endmodule
