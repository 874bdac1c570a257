// ----------------------------------------------------------------------
// tb_refine_bank.sv: refinement bank against the reference model
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_refine_bank #(
  parameter int LANES = 3
);

  // ====================================================================
  // Sizes
  // ====================================================================

  localparam int FRAMES  = 8;
  localparam int RECORDS = FRAMES * 8;

  // ====================================================================
  // Design under test
  // ====================================================================

  logic             clk = 1'b0;
  logic             reset;
  logic             pipe_en;
  logic             list_valid;
  logic             list_antenna;
  logic [3:0]       list_kept;
  logic [3:0][4:0]  list_row;
  logic [3:0][5:0]  list_bin;
  logic [3:0][31:0] list_power;
  logic             frame_parity;
  logic [4:0]       pilot_scale;
  logic             ref_req_valid;
  logic             ref_req_antenna;
  logic             ref_req_parity;
  logic [8:0]       ref_req_addr;
  logic [1:0]       ref_req_sample;
  logic [7:0]       ref_req_tag;
  logic             ref_rsp_valid;
  logic [31:0]      ref_rsp_data;
  logic [7:0]       ref_rsp_tag;
  logic             record_valid;
  logic [63:0]      record_data;
  logic             record_last;
  logic             frame_reads_done;

  ddce_refine_bank #(
    .LANES (LANES)
  ) u_dut (
    .clk              (clk),
    .reset            (reset),
    .pipe_en          (pipe_en),
    .scan_en          (1'b0),
    .list_valid       (list_valid),
    .list_antenna     (list_antenna),
    .list_kept        (list_kept),
    .list_row         (list_row),
    .list_bin         (list_bin),
    .list_power       (list_power),
    .frame_parity     (frame_parity),
    .pilot_scale      (pilot_scale),
    .ref_req_valid    (ref_req_valid),
    .ref_req_antenna  (ref_req_antenna),
    .ref_req_parity   (ref_req_parity),
    .ref_req_addr     (ref_req_addr),
    .ref_req_sample   (ref_req_sample),
    .ref_req_tag      (ref_req_tag),
    .ref_rsp_valid    (ref_rsp_valid),
    .ref_rsp_data     (ref_rsp_data),
    .ref_rsp_tag      (ref_rsp_tag),
    .record_valid     (record_valid),
    .record_data      (record_data),
    .record_last      (record_last),
    .frame_reads_done (frame_reads_done)
  );

  always #0.5 clk = !clk;

  // ====================================================================
  // Vectors and enable
  // ====================================================================

  logic [31:0] samples [FRAMES * 2 * 2048];
  logic [47:0] lists   [FRAMES * 2 * 5];
  logic [63:0] records [RECORDS];
  int          stall_percent;
  int          seed;

  initial begin
    $readmemh("samples.hex", samples);
    $readmemh("lists.hex", lists);
    $readmemh("records.hex", records);
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
  end

  initial begin
    reset   = 1'b1;
    pipe_en = 1'b1;
    repeat (4) @(posedge clk);
    #0.1 reset = 1'b0;
    forever begin
      @(posedge clk);
      #0.1 pipe_en = $urandom_range(0, 99) >= stall_percent;
    end
  end

  // ====================================================================
  // Window buffer responder
  // ====================================================================

  // Request register, SRAM and read-data register, all held while the
  // enable is low. The sample is looked up in the frame that currently
  // owns the parity.
  int          frame_of_parity [2];
  logic        stage_valid [2];
  logic [31:0] stage_data  [2];
  logic [7:0]  stage_tag   [2];

  initial begin
    ref_rsp_valid  = 1'b0;
    stage_valid[0] = 1'b0;
    stage_valid[1] = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      stage_valid[0] <= 1'b0;
      stage_valid[1] <= 1'b0;
      ref_rsp_valid  <= 1'b0;
    end else if (pipe_en) begin
      int row;
      int k;
      row = {ref_req_addr[2:0], ref_req_sample};
      k   = ref_req_addr[8:3];
      stage_valid[0] <= ref_req_valid;
      stage_tag[0]   <= ref_req_tag;
      stage_data[0]  <= samples[(2 * frame_of_parity[ref_req_parity] + ref_req_antenna) * 2048 + 64 * row + k];
      stage_valid[1] <= stage_valid[0];
      stage_tag[1]   <= stage_tag[0];
      stage_data[1]  <= stage_data[0];
      ref_rsp_valid  <= stage_valid[1];
      ref_rsp_tag    <= stage_tag[1];
      ref_rsp_data   <= stage_data[1];
    end
  end

  // ====================================================================
  // List driver
  // ====================================================================

  int   frames_done;
  logic reads_closed;
  logic expect_last_read;

  task automatic send_list(input int frame, input int antenna);
    logic [47:0] head;
    head         = lists[(2 * frame + antenna) * 5];
    list_valid   = 1'b1;
    list_antenna = 1'(antenna);
    list_kept    = head[3:0];
    pilot_scale  = head[8:4];
    frame_parity = 1'(frame % 2);
    for (int i = 0; i < 4; i++) begin
      logic [47:0] entry;
      entry         = lists[(2 * frame + antenna) * 5 + 1 + i];
      list_row[i]   = entry[42:38];
      list_bin[i]   = entry[37:32];
      list_power[i] = entry[31:0];
    end
    @(posedge clk);
    while (!pipe_en) begin
      @(posedge clk);
    end
    #0.1;
    list_valid   = 1'b0;
    pilot_scale  = 5'(~head[8:4]);
    frame_parity = !frame_parity;
  endtask

  task automatic wait_enabled(input int cycles);
    int count;
    count = 0;
    while (count < cycles) begin
      @(posedge clk);
      if (pipe_en) begin
        count = count + 1;
      end
    end
    #0.1;
  endtask

  // The next frame's first list cannot come sooner than about 2,200
  // cycles after the done pulse. The test leaves it 100 or more, which
  // still covers the tail of gains and records.
  initial begin
    list_valid   = 1'b0;
    reads_closed = 1'b0;
    wait (!reset);
    @(posedge clk);
    #0.1;
    for (int frame = 0; frame < FRAMES; frame++) begin
      int gap;
      frame_of_parity[frame % 2] = frame;
      reads_closed     = 1'b0;
      expect_last_read = lists[(2 * frame + 1) * 5][3:0] != 4'd0;
      send_list(frame, 0);
      case (frame % 4)
        0:       gap = 0;
        1:       gap = 2048;
        2:       gap = 7;
        default: gap = 400;
      endcase
      wait_enabled(gap);
      send_list(frame, 1);
      wait (frames_done == frame + 1);
      wait_enabled($urandom_range(100, 140));
    end
  end

  // ====================================================================
  // Checks
  // ====================================================================

  int records_seen;
  int errors;

  initial begin
    records_seen = 0;
    errors       = 0;
    frames_done  = 0;
  end

  always @(posedge clk) begin
    if (!reset && pipe_en) begin
      if (record_valid) begin
        if (record_data !== records[records_seen] || record_last !== (records_seen % 8 == 7)) begin
          $display("FAIL record %0d: %h last %b, expected %h last %b", records_seen,
                   record_data, record_last, records[records_seen], records_seen % 8 == 7);
          errors = errors + 1;
        end
        records_seen = records_seen + 1;
      end

      // The done pulse comes with the frame's last read, or with no read
      // when antenna 1 keeps no path. No read follows it.
      if (ref_req_valid && reads_closed) begin
        $display("FAIL read after frame_reads_done of frame %0d", frames_done - 1);
        errors = errors + 1;
      end
      if (frame_reads_done) begin
        if (expect_last_read && !(ref_req_valid && ref_req_antenna)) begin
          $display("FAIL frame_reads_done of frame %0d apart from the last read", frames_done);
          errors = errors + 1;
        end
        if (!expect_last_read && ref_req_valid) begin
          $display("FAIL frame_reads_done of frame %0d with a read", frames_done);
          errors = errors + 1;
        end
        reads_closed = 1'b1;
        frames_done  = frames_done + 1;
      end
    end
  end

  initial begin
    wait (records_seen == RECORDS);
    repeat (500) @(posedge clk);
    if (records_seen != RECORDS || frames_done != FRAMES) begin
      $display("FAIL %0d records and %0d frames, expected %0d and %0d",
               records_seen, frames_done, RECORDS, FRAMES);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS refinement bank LANES=%0d: %0d records, stall %0d%%",
               LANES, records_seen, stall_percent);
    end else begin
      $display("FAIL refinement bank LANES=%0d: %0d errors", LANES, errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL time-out after %0d records, %0d frames", records_seen, frames_done);
    $finish;
  end

endmodule
