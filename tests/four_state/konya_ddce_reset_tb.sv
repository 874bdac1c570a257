// ----------------------------------------------------------------------
// konya_ddce_reset_tb.sv: four-state check of outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module konya_ddce_reset_tb;

  localparam realtime CORE_PERIOD = 0.889;
  localparam realtime RING_PERIOD = 10.0;

  localparam int UNKNOWN_INPUT_RING_CYCLES = 4;
  localparam int RESET_RING_CYCLES         = 12;
  localparam int RUN_CORE_CYCLES           = 800;
  localparam int REPORT_LIMIT              = 20;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [31:0] s0_axis_tdata;
  logic        s0_axis_tvalid;
  logic        s0_axis_tuser;
  logic [31:0] s1_axis_tdata;
  logic        s1_axis_tvalid;
  logic        s1_axis_tuser;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  always #(RING_PERIOD / 2) ring_clk = !ring_clk;

  konya_ddce dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s0_axis_tdata  (s0_axis_tdata),
    .s0_axis_tvalid (s0_axis_tvalid),
    .s0_axis_tuser  (s0_axis_tuser),
    .s1_axis_tdata  (s1_axis_tdata),
    .s1_axis_tvalid (s1_axis_tvalid),
    .s1_axis_tuser  (s1_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ====================================================================
  // Output checks
  // ====================================================================

  // Outputs are sampled at the falling edge of their own clock, once the
  // reset pin of that domain has risen.
  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int   core_checks   = 0;
  int   ring_checks   = 0;
  int   unknowns      = 0;

  task automatic report_unknown(input string name, input logic [63:0] value);
    unknowns++;
    if (unknowns <= REPORT_LIMIT) begin
      $display("UNKNOWN %s = %0h at %0.3f ns", name, value, $realtime);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(m_axis_tvalid)) report_unknown("m_axis_tvalid", 64'(m_axis_tvalid));
      if ($isunknown(m_axis_tlast))  report_unknown("m_axis_tlast", 64'(m_axis_tlast));
      if ($isunknown(scan_out))      report_unknown("scan_out", 64'(scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        report_unknown("m_axis_tdata", m_axis_tdata);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report_unknown("ring_out_valid", 64'(ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
        report_unknown("ring_out_data", 64'(ring_out_data));
      end
    end
  end

  // ====================================================================
  // Ring packets
  // ====================================================================

  int ring_bytes_out = 0;

  always @(negedge ring_clk) begin
    if (ring_checking && ring_out_valid === 1'b1) begin
      ring_bytes_out++;
    end
  end

  task automatic ring_read(input logic [6:0] address);
    logic [7:0] packet [3];

    packet[0] = 8'h00;
    packet[1] = {1'b0, address};
    packet[2] = 8'h00;
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = packet[i];
    end

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  // ====================================================================
  // Sequence
  // ====================================================================

  initial begin
    // Unknown inputs
    core_rst_n     = 1'bx;
    ring_rst_n     = 1'bx;
    s0_axis_tdata  = 'x;
    s0_axis_tvalid = 1'bx;
    s0_axis_tuser  = 1'bx;
    s1_axis_tdata  = 'x;
    s1_axis_tvalid = 1'bx;
    s1_axis_tuser  = 1'bx;
    m_axis_tready  = 1'bx;
    ring_in_data   = 'x;
    ring_in_valid  = 1'bx;
    scan_en        = 1'bx;
    scan_in        = 'x;
    repeat (UNKNOWN_INPUT_RING_CYCLES) @(negedge ring_clk);

    // Reset with quiet inputs
    core_rst_n     = 1'b0;
    ring_rst_n     = 1'b0;
    s0_axis_tdata  = '0;
    s0_axis_tvalid = 1'b0;
    s0_axis_tuser  = 1'b0;
    s1_axis_tdata  = '0;
    s1_axis_tvalid = 1'b0;
    s1_axis_tuser  = 1'b0;
    m_axis_tready  = 1'b1;
    ring_in_data   = '0;
    ring_in_valid  = 1'b0;
    scan_en        = 1'b0;
    scan_in        = '0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);

    // Release, ring first
    ring_rst_n    = 1'b1;
    ring_checking = 1'b1;
    repeat (3) @(negedge core_clk);
    core_rst_n    = 1'b1;
    core_checking = 1'b1;

    // Reads of COMMIT and FRAME_COUNT
    repeat (10) @(negedge ring_clk);
    ring_read(7'h03);
    repeat (2) @(negedge ring_clk);
    ring_read(7'h08);

    repeat (RUN_CORE_CYCLES) @(negedge core_clk);

    if (unknowns == 0 && ring_bytes_out == 6) begin
      $display("PASS four_state: %0d core and %0d ring cycles checked, no unknown output",
               core_checks, ring_checks);
    end else begin
      $display("FAIL four_state: %0d unknown outputs, %0d ring bytes returned of 6",
               unknowns, ring_bytes_out);
    end
    $finish;
  end

endmodule
