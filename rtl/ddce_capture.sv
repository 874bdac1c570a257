// ----------------------------------------------------------------------
// ddce_capture.sv: sample input capture and window packing
// ----------------------------------------------------------------------

module ddce_capture (
  input  logic         clk,
  input  logic         reset,

  input  logic [31:0]  s_tdata,
  input  logic         s_tvalid,
  input  logic         s_tuser,

  output logic         tuser_event,
  input  logic         open,
  input  logic         open_parity,
  input  logic [6:0]   open_window_start,
  input  logic         stop,

  output logic         wr_en,
  output logic         wr_parity,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         window_done,
  output logic         capturing
);

  // ==================================================================
  // Port registers
  // ==================================================================

  logic [31:0] port_data;
  logic        port_valid;
  logic        port_user;

  always_ff @(posedge clk) begin
    port_data <= s_tdata;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      port_user  <= 1'b0;
    end else begin
      port_valid <= s_tvalid;
      port_user  <= s_tuser;
    end
  end

  // ==================================================================
  // Transport registers
  // ==================================================================

  // The port registers stand at the west pins and the capture logic beside
  // its SRAMs, so one more register carries the sample across the die
  // before the frame decision.
  logic [31:0] stage_data;
  logic        stage_valid;
  logic        stage_user;

  always_ff @(posedge clk) begin
    stage_data <= port_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      stage_user  <= 1'b0;
    end else begin
      stage_valid <= port_valid;
      stage_user  <= port_user;
    end
  end

  assign tuser_event = stage_valid & stage_user;

  // ==================================================================
  // Clip to the symmetric range
  // ==================================================================

  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [31:0] sample;

  assign sample_i = (stage_data[15:0] == 16'h8000) ? 16'h8001 : stage_data[15:0];
  assign sample_q = (stage_data[31:16] == 16'h8000) ? 16'h8001 : stage_data[31:16];
  assign sample   = {sample_q, sample_i};

  // ==================================================================
  // Frame position
  // ==================================================================

  logic       frame_parity;
  logic [6:0] frame_window_start;
  logic [6:0] row_count;
  logic [5:0] slot_count;

  logic       start;
  logic       sample_taken;
  logic       parity;
  logic [6:0] window_start;
  logic [6:0] row;
  logic [5:0] slot;
  logic [7:0] window_row;
  logic       in_window;
  logic [1:0] lane;
  logic [2:0] group;
  logic       last_sample;

  // The tuser sample is slot 0 row 0 of the frame that opens in its own cycle.
  assign start        = tuser_event & open;
  assign sample_taken = stage_valid & (start | (capturing & ~tuser_event));
  assign parity       = start ? open_parity : frame_parity;
  assign window_start = start ? open_window_start : frame_window_start;
  assign row          = start ? 7'd0 : row_count;
  assign slot         = start ? 6'd0 : slot_count;

  assign window_row  = {1'b0, row} - {1'b0, window_start};
  assign in_window   = sample_taken & (window_row[7:5] == 3'd0);
  assign lane        = window_row[1:0];
  assign group       = window_row[4:2];
  assign last_sample = in_window & (window_row[4:0] == 5'd31) & (slot == 6'd63);

  always_ff @(posedge clk) begin
    if (start) begin
      frame_parity       <= open_parity;
      frame_window_start <= open_window_start;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_taken) begin
      row_count <= row + 7'd1;
      if (row == 7'd127) begin
        slot_count <= slot + 6'd1;
      end else begin
        slot_count <= slot;
      end
    end
  end

  // A stop in the cycle of an opening is meant for the frame being left.
  always_ff @(posedge clk) begin
    if (reset) begin
      capturing <= 1'b0;
    end else if (start) begin
      capturing <= 1'b1;
    end else if (tuser_event | stop | last_sample) begin
      capturing <= 1'b0;
    end
  end

  // ==================================================================
  // Word packing
  // ==================================================================

  logic [31:0] stage [0:2];

  always_ff @(posedge clk) begin
    if (in_window & (lane != 2'd3)) begin
      stage[lane] <= sample;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wr_en       <= 1'b0;
      window_done <= 1'b0;
    end else begin
      wr_en       <= in_window & (lane == 2'd3);
      window_done <= last_sample;
    end
  end

  always_ff @(posedge clk) begin
    if (in_window & (lane == 2'd3)) begin
      wr_parity <= parity;
      wr_addr   <= {slot, group};
      wr_data   <= {sample, stage[2], stage[1], stage[0]};
    end
  end

endmodule
