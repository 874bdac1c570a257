// ----------------------------------------------------------------------
// fakeram_256x128.sv: SRAM simulation model for the window buffer
// ----------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [0:255];

  // Access
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

  // Control inputs known
  always @(posedge clk) begin
    assert (!$isunknown(ce_in))
    else $error("fakeram_256x128 %m: ce_in unknown");
    if (ce_in === 1'b1) begin
      assert (!$isunknown({we_in, addr_in}))
      else $error("fakeram_256x128 %m: we_in or addr_in unknown with ce_in high");
    end
  end

endmodule
