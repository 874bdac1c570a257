// ----------------------------------------------------------------------
// scan_cells_tb.sv: own sequential models against the kit models
// ----------------------------------------------------------------------
`timescale 1ns/10ps

module scan_cells_tb;

  localparam int CYCLES = 2000;
  localparam int CELLS  = 14;

  logic             clk = 1'b0;
  logic             d   = 1'b0;
  logic             se  = 1'b0;
  logic             si  = 1'b0;
  logic             ena = 1'b0;
  wire  [CELLS-1:0] kit;
  wire  [CELLS-1:0] own;

  always #2 clk = ~clk;

  // ----------------------------------------------------------------------
  // Cell pairs
  // ----------------------------------------------------------------------

  // Kit models keep their RVT names, the own models carry the LVT and SLVT
  // names of the netlist.
  SDFHx1_ASAP7_75t_R    u_kit_0  (.QN(kit[0]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_L    u_own_0  (.QN(own[0]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R    u_kit_1  (.QN(kit[1]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_L    u_own_1  (.QN(own[1]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R    u_kit_2  (.QN(kit[2]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_L    u_own_2  (.QN(own[2]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_R    u_kit_3  (.QN(kit[3]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx1_ASAP7_75t_SL   u_own_3  (.QN(own[3]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_R    u_kit_4  (.QN(kit[4]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx2_ASAP7_75t_SL   u_own_4  (.QN(own[4]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_R    u_kit_5  (.QN(kit[5]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  SDFHx3_ASAP7_75t_SL   u_own_5  (.QN(own[5]),  .D(d), .SE(se), .SI(si), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R  u_kit_6  (.QN(kit[6]),  .D(d), .CLK(clk));
  DFFHQNx1_ASAP7_75t_L  u_own_6  (.QN(own[6]),  .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_R  u_kit_7  (.QN(kit[7]),  .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_L  u_own_7  (.QN(own[7]),  .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_R  u_kit_8  (.QN(kit[8]),  .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_L  u_own_8  (.QN(own[8]),  .D(d), .CLK(clk));
  DFFHQNx1_ASAP7_75t_R  u_kit_9  (.QN(kit[9]),  .D(d), .CLK(clk));
  DFFHQNx1_ASAP7_75t_SL u_own_9  (.QN(own[9]),  .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_R  u_kit_10 (.QN(kit[10]), .D(d), .CLK(clk));
  DFFHQNx2_ASAP7_75t_SL u_own_10 (.QN(own[10]), .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_R  u_kit_11 (.QN(kit[11]), .D(d), .CLK(clk));
  DFFHQNx3_ASAP7_75t_SL u_own_11 (.QN(own[11]), .D(d), .CLK(clk));
  ICGx1_ASAP7_75t_R     u_kit_12 (.GCLK(kit[12]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_ASAP7_75t_L     u_own_12 (.GCLK(own[12]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_ASAP7_75t_R     u_kit_13 (.GCLK(kit[13]), .ENA(ena), .SE(se), .CLK(clk));
  ICGx1_ASAP7_75t_SL    u_own_13 (.GCLK(own[13]), .ENA(ena), .SE(se), .CLK(clk));

  // ----------------------------------------------------------------------
  // Clock gate in scan mode
  // ----------------------------------------------------------------------

  int gate_edges = 0;

  always @(posedge kit[12]) begin
    gate_edges <= gate_edges + 1;
  end

  // ----------------------------------------------------------------------
  // Random inputs and comparison
  // ----------------------------------------------------------------------

  logic [31:0] random_state = 32'h1f12_3bb5;
  int          errors       = 0;
  int          compared     = 0;

  function automatic logic [31:0] next_random(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  task automatic compare(input string phase);
    for (int index = 0; index < CELLS; index++) begin
      compared++;
      if (own[index] !== kit[index] || $isunknown(kit[index])) begin
        if (errors < 10) begin
          $display("ERROR scan_cells: %s cell %0d kit %b own %b (d %b se %b si %b ena %b)",
                   phase, index, kit[index], own[index], d, se, si, ena);
        end
        errors++;
      end
    end
  endtask

  initial begin

    // The kit clock gate passes the clock with ENA low and SE high
    se  = 1'b1;
    ena = 1'b0;
    repeat (2) @(negedge clk);
    gate_edges = 0;
    repeat (16) @(negedge clk);
    if (gate_edges != 16) begin
      $display("ERROR scan_cells: kit clock gate passed %0d of 16 edges with SE high", gate_edges);
      errors++;
    end

    // ... and blocks it with both low
    se = 1'b0;
    @(negedge clk);
    gate_edges = 0;
    repeat (16) @(negedge clk);
    if (gate_edges != 0) begin
      $display("ERROR scan_cells: kit clock gate passed %0d edges with ENA and SE low", gate_edges);
      errors++;
    end

    // Inputs change in the low phase, outputs are compared in both phases
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      #0.5;
      random_state = next_random(random_state);
      {ena, si, se, d} = random_state[3:0];
      #0.5;
      compare("low");
      @(posedge clk);
      #0.5;
      compare("high");
    end

    if (errors == 0) begin
      $display("PASS scan_cells: %0d cell pairs, %0d comparisons", CELLS, compared);
    end else begin
      $display("FAIL scan_cells: %0d differences", errors);
    end
    $finish;
  end

endmodule
