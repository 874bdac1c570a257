// ----------------------------------------------------------------------
// tb_record_out.sv: record output and pipe_en unit test
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_record_out;

  // --------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------

  localparam int CYCLES          = 40000;
  localparam int CLOCK_HALF      = 444;
  localparam int RESET_AT        = 21000;
  localparam int RESET_CYCLES    = 6;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic        record_valid;
  logic [63:0] record_data;
  logic        record_last;
  logic        copy_request;
  logic        pipe_en;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        m_axis_tready;

  int          errors      = 0;
  int          produced    = 0;
  int          delivered   = 0;
  int          stall_drops = 0;
  int          discarded   = 0;
  int          cycle       = 0;
  int          ready_low_percent;
  int          valid_percent;
  logic [64:0] expected[$];

  always #(CLOCK_HALF) clk = ~clk;

  ddce_record_out dut (
    .clk           (clk),
    .reset         (reset),
    .record_valid  (record_valid),
    .record_data   (record_data),
    .record_last   (record_last),
    .copy_request  (copy_request),
    .pipe_en       (pipe_en),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready)
  );

  // --------------------------------------------------------------------
  // Gated record producer
  // --------------------------------------------------------------------

  // The producer's register only moves at edges where pipe_en is high,
  // like the refinement bank's last stage behind its clock gate.
  logic        next_valid;
  logic [63:0] next_data;
  logic        next_last;

  always @(posedge clk) begin
    if (pipe_en) begin
      next_valid = !reset && ($urandom_range(99) < valid_percent);
      next_data  = {$urandom, $urandom};
      next_last  = 1'($urandom_range(1));
      record_valid <= next_valid;
      record_data  <= next_data;
      record_last  <= next_last;
      if (next_valid) begin
        expected.push_back({next_last, next_data});
        produced++;
      end
    end
  end

  // A record shown at a disabled edge is the held one, already counted
  // when its enabled edge made it.
  logic record_new;

  always @(posedge clk) begin
    record_new <= pipe_en;
  end

  // --------------------------------------------------------------------
  // Receiver and copy requests
  // --------------------------------------------------------------------

  always @(negedge clk) begin
    m_axis_tready <= ($urandom_range(99) >= ready_low_percent);
    copy_request  <= !reset && ($urandom_range(999) < 3);
  end

  always @(posedge clk) begin
    if (!reset && m_axis_tvalid && m_axis_tready) begin
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: record %h delivered with none expected", cycle, m_axis_tdata);
        errors++;
      end else if (expected[0] != {m_axis_tlast, m_axis_tdata}) begin
        $display("ERROR cycle %0d: record %h last %0d, expected %h", cycle, m_axis_tdata, m_axis_tlast, expected[0]);
        errors++;
        void'(expected.pop_front());
      end else begin
        void'(expected.pop_front());
      end
      delivered++;
    end
  end

  // --------------------------------------------------------------------
  // Enable checks
  // --------------------------------------------------------------------

  logic waiting;
  logic copy_seen;

  always @(posedge clk) begin
    if (cycle > 0 && !reset) begin
      if (waiting && pipe_en) begin
        $display("ERROR cycle %0d: pipe_en high in the cycle after tready fell with a record waiting", cycle);
        errors++;
      end
      if (copy_seen && pipe_en) begin
        $display("ERROR cycle %0d: pipe_en high in the cycle after copy_request", cycle);
        errors++;
      end
      if (waiting) begin
        stall_drops++;
      end
    end
    waiting   <= m_axis_tvalid && !m_axis_tready;
    copy_seen <= copy_request;
    cycle++;
  end

  // --------------------------------------------------------------------
  // Reset checks
  // --------------------------------------------------------------------

  logic reset_quiet;

  always @(posedge clk) begin
    if (reset) begin
      reset_quiet <= 1'b1;
    end else if (record_valid && record_new) begin
      reset_quiet <= 1'b0;
    end
  end

  always @(negedge clk) begin
    if (cycle > 2 && reset_quiet && m_axis_tvalid) begin
      $display("ERROR cycle %0d: m_axis_tvalid high during or after core reset", cycle);
      errors++;
    end
  end

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  initial begin
    ready_low_percent = 30;
    valid_percent     = 40;
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    while (cycle < CYCLES) begin
      @(negedge clk);
      if (cycle == 8000) begin
        ready_low_percent = 70;
        valid_percent     = 90;
      end
      if (cycle == 14000) begin
        ready_low_percent = 5;
        valid_percent     = 100;
      end
      if (cycle == RESET_AT) begin
        ready_low_percent = 30;
        valid_percent     = 40;
        reset             = 1'b1;
        repeat (RESET_CYCLES) @(negedge clk);
        discarded += expected.size();
        expected.delete();
        reset = 1'b0;
      end
    end

    valid_percent     = 0;
    ready_low_percent = 0;
    repeat (20) @(negedge clk);

    if (expected.size() != 0) begin
      $display("ERROR: %0d records never delivered", expected.size());
      errors++;
    end
    $display("record_out: produced %0d delivered %0d discarded by reset %0d stalled cycles %0d", produced, delivered, discarded, stall_drops);
    if (errors != 0) begin
      $display("FAIL tb_record_out: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_record_out");
    $finish;
  end

endmodule
