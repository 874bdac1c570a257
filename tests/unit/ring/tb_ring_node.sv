// ----------------------------------------------------------------------
// tb_ring_node.sv: ring node unit test with a ring master
// ----------------------------------------------------------------------

`timescale 1ps / 1ps

module tb_ring_node;

  localparam int CLOCK_HALF = 5000;

  logic        clk = 1'b0;
  logic        reset = 1'b1;
  logic [7:0]  ring_in_data = 8'h00;
  logic        ring_in_valid = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [6:0]  staging_window_start;
  logic [7:0]  staging_threshold;
  logic [4:0]  staging_pilot_scale;
  logic        commit;
  logic        commit_busy;
  logic        core_valid;
  logic [7:0]  frame_count;
  logic [7:0]  overrun_count;
  logic [7:0]  misalign_count;
  logic [7:0]  incomplete_count;
  logic [31:0] noise_mean0;
  logic [31:0] noise_mean1;

  always #(CLOCK_HALF) clk = ~clk;

  ddce_ring_node dut (
    .clk                  (clk),
    .reset                (reset),
    .ring_in_data         (ring_in_data),
    .ring_in_valid        (ring_in_valid),
    .ring_out_data        (ring_out_data),
    .ring_out_valid       (ring_out_valid),
    .staging_window_start (staging_window_start),
    .staging_threshold    (staging_threshold),
    .staging_pilot_scale  (staging_pilot_scale),
    .commit               (commit),
    .commit_busy          (commit_busy),
    .core_valid           (core_valid),
    .frame_count          (frame_count),
    .overrun_count        (overrun_count),
    .misalign_count       (misalign_count),
    .incomplete_count     (incomplete_count),
    .noise_mean0          (noise_mean0),
    .noise_mean1          (noise_mean1)
  );

  // --------------------------------------------------------------------
  // Register model
  // --------------------------------------------------------------------

  logic [6:0] model_window_start;
  logic [7:0] model_threshold;
  logic [4:0] model_pilot_scale;
  int         errors  = 0;
  int         checked = 0;
  int         commits = 0;
  int         cycle   = 0;

  function automatic logic [7:0] register_value(logic [6:0] address);
    case (address)
      7'h00   : return {1'b0, model_window_start};
      7'h01   : return model_threshold;
      7'h02   : return {3'b000, model_pilot_scale};
      7'h03   : return {6'b000000, core_valid, commit_busy};
      7'h08   : return frame_count;
      7'h09   : return overrun_count;
      7'h0A   : return misalign_count;
      7'h0B   : return incomplete_count;
      7'h0C   : return noise_mean0[7:0];
      7'h0D   : return noise_mean0[15:8];
      7'h0E   : return noise_mean0[23:16];
      7'h0F   : return noise_mean0[31:24];
      7'h10   : return noise_mean1[7:0];
      7'h11   : return noise_mean1[15:8];
      7'h12   : return noise_mean1[23:16];
      7'h13   : return noise_mean1[31:24];
      default : return 8'h00;
    endcase
  endfunction

  task automatic model_reset();
    model_window_start = 7'h00;
    model_threshold    = 8'h40;
    model_pilot_scale  = 5'h0F;
  endtask

  // --------------------------------------------------------------------
  // Output monitor
  // --------------------------------------------------------------------

  typedef struct packed {
    int         edge_number;
    logic [7:0] data;
  } expected_byte_t;

  expected_byte_t expected[$];

  always @(posedge clk) begin
    cycle++;
    if (ring_out_valid) begin
      if (expected.size() == 0) begin
        $display("ERROR edge %0d: byte %h forwarded with none expected", cycle, ring_out_data);
        errors++;
      end else begin
        if (expected[0].edge_number != cycle || expected[0].data != ring_out_data) begin
          $display("ERROR edge %0d: byte %h, expected %h at edge %0d", cycle, ring_out_data, expected[0].data, expected[0].edge_number);
          errors++;
        end
        void'(expected.pop_front());
        checked++;
      end
    end else if (expected.size() != 0 && expected[0].edge_number <= cycle) begin
      $display("ERROR edge %0d: byte %h missing", cycle, expected[0].data);
      errors++;
      void'(expected.pop_front());
    end
    if (commit) begin
      commits++;
    end
  end

  // --------------------------------------------------------------------
  // Ring master
  // --------------------------------------------------------------------

  // Drives one run of bytes and one idle cycle, starting at a falling
  // edge. A byte driven before edge n leaves the node's output register after edge n + 1 and is seen by
  // the monitor at edge n + 2.
  task automatic send_run(input logic [7:0] bytes[], input bit forwarded);
    logic [7:0] out_byte;
    for (int i = 0; i < bytes.size(); i++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = bytes[i];
      out_byte      = bytes[i];
      if (i == 0) begin
        if (bytes[0] == 8'h00) begin
          out_byte = 8'hFF;
        end else if (bytes[0] != 8'hFF) begin
          out_byte = bytes[0] - 8'd1;
        end
      end else if (i == 2 && bytes[0] == 8'h00 && !bytes[1][7]) begin
        out_byte = register_value(bytes[1][6:0]);
      end
      if (forwarded) begin
        expected.push_back('{cycle + 3, out_byte});
      end
      @(negedge clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    @(negedge clk);
    if (forwarded && bytes.size() == 3 && bytes[0] == 8'h00 && bytes[1][7]) begin
      case (bytes[1][6:0])
        7'h00   : model_window_start = bytes[2][6:0];
        7'h01   : model_threshold    = bytes[2];
        7'h02   : model_pilot_scale  = bytes[2][4:0];
        default : ;
      endcase
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic check_staging(input string where);
    if (staging_window_start != model_window_start || staging_threshold != model_threshold || staging_pilot_scale != model_pilot_scale) begin
      $display("ERROR %s: staging %h %h %h, expected %h %h %h", where, staging_window_start, staging_threshold, staging_pilot_scale, model_window_start, model_threshold, model_pilot_scale);
      errors++;
    end
  endtask

  task automatic read_all();
    for (int address = 0; address < 8'h18; address++) begin
      send_run('{8'h00, 8'(address), 8'h5A}, 1'b1);
    end
    send_run('{8'h00, 8'h7F, 8'h33}, 1'b1);
  endtask

  // --------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------

  int commits_before;

  initial begin
    frame_count      = 8'h11;
    overrun_count    = 8'h22;
    misalign_count   = 8'h33;
    incomplete_count = 8'h44;
    noise_mean0      = 32'h89ABCDEF;
    noise_mean1      = 32'h01234567;
    commit_busy      = 1'b0;
    core_valid       = 1'b1;
    model_reset();
    idle(3);
    reset = 1'b0;

    // reset values and every register
    idle(1);
    check_staging("after reset");
    read_all();
    commit_busy = 1'b1;
    core_valid  = 1'b0;
    send_run('{8'h00, 8'h03, 8'h00}, 1'b1);
    commit_busy = 1'b0;
    core_valid  = 1'b1;

    // writes and read-back
    send_run('{8'h00, 8'h80, 8'hE5}, 1'b1);
    send_run('{8'h00, 8'h81, 8'h9C}, 1'b1);
    send_run('{8'h00, 8'h82, 8'hFF}, 1'b1);
    send_run('{8'h00, 8'h88, 8'h01}, 1'b1);
    idle(2);
    check_staging("after writes");
    read_all();

    // commit
    commits_before = commits;
    send_run('{8'h00, 8'h83, 8'h01}, 1'b1);
    idle(3);
    if (commits != commits_before + 1) begin
      $display("ERROR: commit write gave %0d commit pulses", commits - commits_before);
      errors++;
    end

    // hop forwarding and the answered marker
    for (int hop = 1; hop < 6; hop++) begin
      send_run('{8'(hop), 8'h80, 8'h12}, 1'b1);
      send_run('{8'(hop), 8'h01, 8'h77}, 1'b1);
    end
    send_run('{8'hFF, 8'h80, 8'h12}, 1'b1);
    send_run('{8'hFF, 8'h01, 8'h77}, 1'b1);
    send_run('{8'hFE, 8'h83, 8'h00}, 1'b1);
    idle(2);
    check_staging("after forwarded packets");

    // runs of two and four bytes
    commits_before = commits;
    send_run('{8'h00, 8'h81}, 1'b1);
    send_run('{8'h00, 8'h81, 8'h10, 8'h20}, 1'b1);
    send_run('{8'h00, 8'h83}, 1'b1);
    send_run('{8'h00, 8'h83, 8'h00, 8'h00}, 1'b1);
    send_run('{8'h00, 8'h80, 8'h05, 8'h00, 8'h00}, 1'b1);
    send_run('{8'h03, 8'h80}, 1'b1);
    send_run('{8'h00}, 1'b1);
    send_run('{8'h00, 8'h01, 8'h00, 8'h00}, 1'b1);
    idle(2);
    check_staging("after wrong-length runs");
    if (commits != commits_before) begin
      $display("ERROR: wrong-length runs gave %0d commit pulses", commits - commits_before);
      errors++;
    end

    // ring reset inside a packet
    ring_in_valid = 1'b1;
    ring_in_data  = 8'h00;
    expected.push_back('{cycle + 3, 8'hFF});
    @(negedge clk);
    ring_in_data  = 8'h81;
    @(negedge clk);
    ring_in_data  = 8'h01;
    reset         = 1'b1;
    @(negedge clk);
    ring_in_data  = 8'h00;
    @(negedge clk);
    reset         = 1'b0;
    ring_in_data  = 8'h81;
    @(negedge clk);
    ring_in_data  = 8'h02;
    @(negedge clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    @(negedge clk);
    model_reset();
    idle(2);
    check_staging("after ring reset in a packet");
    send_run('{8'h00, 8'h81, 8'h23}, 1'b1);
    send_run('{8'h00, 8'h01, 8'h00}, 1'b1);
    idle(2);
    check_staging("after the packet that follows a ring reset");

    // packets in the first and second cycles after a reset
    reset = 1'b1;
    idle(2);
    reset = 1'b0;
    model_reset();
    send_run('{8'h00, 8'h82, 8'h0B}, 1'b0);
    idle(2);
    check_staging("after a packet in the first cycle after reset");
    reset = 1'b1;
    idle(2);
    reset = 1'b0;
    idle(1);
    send_run('{8'h00, 8'h82, 8'h0C}, 1'b1);
    send_run('{8'h00, 8'h02, 8'h00}, 1'b1);
    idle(4);
    check_staging("after a packet in the second cycle after reset");

    if (expected.size() != 0) begin
      $display("ERROR: %0d expected bytes never forwarded", expected.size());
      errors++;
    end
    $display("ring_node: %0d bytes checked, %0d commit pulses", checked, commits);
    if (errors != 0) begin
      $display("FAIL tb_ring_node: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS tb_ring_node");
    $finish;
  end

endmodule
