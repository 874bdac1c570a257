// ----------------------------------------------------------------------
// scan_cell_models.sv: sequential cell models for the shift simulation
// ----------------------------------------------------------------------
// The kit builds its flops from UDP tables and timing-check gates. On this
// netlist Verilator needs about six minutes to build those, and without an
// added output delay they shift wrong bits in several core chains, so
// the shift simulation uses these models. The cell testbench holds them
// against the kit models in Icarus. Only the masters that the flow places
// are modelled, so that any other one stops the build.

`define SCAN_FLOP(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(posedge CLK) begin \
      QN <= !(SE ? SI : D); \
    end \
  endmodule

`define PLAIN_FLOP(name) \
  module name (output logic QN, input logic D, input logic CLK); \
    always_ff @(posedge CLK) begin \
      QN <= !D; \
    end \
  endmodule

`define CLOCK_GATE(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable; \
    always_latch begin \
      if (!CLK) begin \
        enable = ENA | SE; \
      end \
    end \
    assign GCLK = CLK & enable; \
  endmodule

// Scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_L)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L)
`SCAN_FLOP(SDFHx1_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx2_ASAP7_75t_SL)
`SCAN_FLOP(SDFHx3_ASAP7_75t_SL)

// Synchronizer first stages
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_L)
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_SL)
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_SL)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_L)
`CLOCK_GATE(ICGx1_ASAP7_75t_SL)
