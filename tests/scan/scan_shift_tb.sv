// ----------------------------------------------------------------------
// scan_shift_tb.sv: shift through every scan chain of the netlist
// ----------------------------------------------------------------------
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  CHAINS      = 8;
  localparam int  MAX_CYCLES  = 65536;
  localparam real HALF_PERIOD = 2.0;
  localparam real SAMPLE      = 1.0;

  logic              core_clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // ----------------------------------------------------------------------
  // Netlist
  // ----------------------------------------------------------------------

  // Both clocks run at the shift period and in phase, with the resets
  // inactive and the functional inputs idle.
  always #(HALF_PERIOD) core_clk = ~core_clk;
  always #(HALF_PERIOD) ring_clk = ~ring_clk;

  konya_ddce dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .s0_axis_tdata  (32'd0),
    .s0_axis_tvalid (1'b0),
    .s0_axis_tuser  (1'b0),
    .s1_axis_tdata  (32'd0),
    .s1_axis_tvalid (1'b0),
    .s1_axis_tuser  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tlast   (),
    .m_axis_tready  (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (),
    .ring_out_valid (),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ----------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------

  int                length     [CHAINS];
  int                parity     [CHAINS];
  int                compared   [CHAINS];
  int                mismatches [CHAINS];
  logic [CHAINS-1:0] sent       [MAX_CYCLES];
  logic [31:0]       random_state;
  logic [CHAINS-1:0] observed;
  logic              expected;
  int                figure;
  int                longest;
  int                cycles;
  int                reported;
  int                failing;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  initial begin
    failing  = 0;
    reported = 0;
    longest  = 0;

    // Chain figures from the netlist trace
    figure = 0;
    if (!$value$plusargs("chains=%d", figure) || figure != CHAINS) begin
      $display("FAIL scan_shift: the trace found %0d chains, the testbench drives %0d", figure, CHAINS);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain]   = 0;
      mismatches[chain] = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), figure)) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = figure;
      if (!$value$plusargs($sformatf("parity%0d=%%d", chain), figure)) begin
        $display("FAIL scan_shift: no parity for chain %0d", chain);
        $finish;
      end
      parity[chain] = figure;
      if (length[chain] < 1) begin
        $display("FAIL scan_shift: chain %0d has no flops", chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // A flush of zeros one longest chain long, then three longest chains
    // of random bits, so that at least two chain lengths of random bits
    // come out of every chain.
    cycles = 4 * longest;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL scan_shift: %0d cycles, more than MAX_CYCLES", cycles);
      $finish;
    end

    @(negedge core_clk);

    random_state = 32'h2545_f491;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle < longest) begin
        sent[cycle] = '0;
      end else begin
        random_state = next_random(random_state);
        sent[cycle]  = random_state[CHAINS-1:0];
      end
      scan_in = sent[cycle];

      // Sampled after the edge, before the next drive
      @(posedge core_clk);
      #(SAMPLE);
      observed = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] - 1) begin
          expected = sent[cycle - length[chain] + 1][chain] ^ parity[chain][0];
          compared[chain]++;
          if (observed[chain] !== expected) begin
            mismatches[chain]++;
            if (reported < 10) begin
              $display("ERROR scan_shift: chain %0d cycle %0d scan_out %b, expected %b",
                       chain, cycle, observed[chain], expected);
              reported++;
            end
          end
        end
      end
      @(negedge core_clk);
    end

    // ----------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------

    $display("%-6s %8s %7s %9s %11s", "chain", "length", "parity", "compared", "mismatches");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%-6d %8d %7d %9d %11d", chain, length[chain], parity[chain], compared[chain],
               mismatches[chain]);
      if (compared[chain] == 0 || mismatches[chain] != 0) begin
        failing++;
      end
    end
    if (failing == 0) begin
      $display("PASS scan_shift: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("FAIL scan_shift: %0d of %0d chains with mismatches", failing, CHAINS);
    end
    $finish;
  end

endmodule
