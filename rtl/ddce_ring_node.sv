// ----------------------------------------------------------------------
// ddce_ring_node.sv: configuration ring node and register file
// ----------------------------------------------------------------------

module ddce_ring_node (
  input  logic        clk,
  input  logic        reset,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,

  output logic [6:0]  staging_window_start,
  output logic [7:0]  staging_threshold,
  output logic [4:0]  staging_pilot_scale,
  output logic        commit,
  input  logic        commit_busy,
  input  logic        core_valid,

  input  logic [7:0]  frame_count,
  input  logic [7:0]  overrun_count,
  input  logic [7:0]  misalign_count,
  input  logic [7:0]  incomplete_count,
  input  logic [31:0] noise_mean0,
  input  logic [31:0] noise_mean1
);

  // --------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------

  localparam logic [6:0] ADDR_WINDOW_START     = 7'h00;
  localparam logic [6:0] ADDR_THRESHOLD        = 7'h01;
  localparam logic [6:0] ADDR_PILOT_SCALE      = 7'h02;
  localparam logic [6:0] ADDR_COMMIT           = 7'h03;
  localparam logic [6:0] ADDR_FRAME_COUNT      = 7'h08;
  localparam logic [6:0] ADDR_OVERRUN_COUNT    = 7'h09;
  localparam logic [6:0] ADDR_MISALIGN_COUNT   = 7'h0A;
  localparam logic [6:0] ADDR_INCOMPLETE_COUNT = 7'h0B;
  localparam logic [6:0] ADDR_NOISE_MEAN0      = 7'h0C;
  localparam logic [6:0] ADDR_NOISE_MEAN1      = 7'h10;

  localparam logic [6:0] RESET_WINDOW_START    = 7'h00;
  localparam logic [7:0] RESET_THRESHOLD       = 8'h40;
  localparam logic [4:0] RESET_PILOT_SCALE     = 5'h0F;

  localparam logic [7:0] HOP_ANSWERED          = 8'hFF;
  localparam logic [2:0] PACKET_LENGTH         = 3'd3;
  localparam logic [2:0] RUN_OVERLONG          = 3'd4;

  // --------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------

  logic [7:0] in_data;
  logic       in_valid;

  // The valid register reads as busy during reset, so a run that begins
  // in the first cycle after reset is ignored like one already running.
  always_ff @(posedge clk) begin
    in_data <= ring_in_data;
    if (reset) begin
      in_valid <= 1'b1;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  // After a reset the node may wake inside a packet, so it takes no byte
  // until it has seen the ring idle for one cycle.
  logic aligned;
  logic active;

  always_ff @(posedge clk) begin
    if (reset) begin
      aligned <= 1'b0;
    end else if (!in_valid) begin
      aligned <= 1'b1;
    end
  end

  assign active = in_valid & aligned;

  // --------------------------------------------------------------------
  // Packet decode
  // --------------------------------------------------------------------

  logic [2:0] position;
  logic       target;
  logic [7:0] address;
  logic [7:0] write_data;
  logic       write_strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      position <= '0;
      target   <= 1'b0;
    end else if (active) begin
      if (position != RUN_OVERLONG) begin
        position <= position + 3'd1;
      end
      if (position == 3'd0) begin
        target <= (in_data == 8'h00);
      end
    end else begin
      position <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (active && position == 3'd1) begin
      address <= in_data;
    end
    if (active && position == 3'd2) begin
      write_data <= in_data;
    end
  end

  // Writes wait for the end of the run, because only a run of exactly
  // three bytes is a packet.
  assign write_strobe = !in_valid && position == PACKET_LENGTH && target && address[7];

  // --------------------------------------------------------------------
  // Staging registers and commit
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_window_start <= RESET_WINDOW_START;
      staging_threshold    <= RESET_THRESHOLD;
      staging_pilot_scale  <= RESET_PILOT_SCALE;
    end else if (write_strobe) begin
      case (address[6:0])
        ADDR_WINDOW_START : staging_window_start <= write_data[6:0];
        ADDR_THRESHOLD    : staging_threshold    <= write_data;
        ADDR_PILOT_SCALE  : staging_pilot_scale  <= write_data[4:0];
        default           : ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      commit <= 1'b0;
    end else begin
      commit <= write_strobe && address[6:0] == ADDR_COMMIT;
    end
  end

  // --------------------------------------------------------------------
  // Read-back
  // --------------------------------------------------------------------

  logic [7:0] read_value;

  always_comb begin
    read_value = 8'h00;
    case (address[6:0])
      ADDR_WINDOW_START          : read_value = {1'b0, staging_window_start};
      ADDR_THRESHOLD             : read_value = staging_threshold;
      ADDR_PILOT_SCALE           : read_value = {3'b000, staging_pilot_scale};
      ADDR_COMMIT                : read_value = {6'b000000, core_valid, commit_busy};
      ADDR_FRAME_COUNT           : read_value = frame_count;
      ADDR_OVERRUN_COUNT         : read_value = overrun_count;
      ADDR_MISALIGN_COUNT        : read_value = misalign_count;
      ADDR_INCOMPLETE_COUNT      : read_value = incomplete_count;
      ADDR_NOISE_MEAN0           : read_value = noise_mean0[7:0];
      ADDR_NOISE_MEAN0 + 7'd1    : read_value = noise_mean0[15:8];
      ADDR_NOISE_MEAN0 + 7'd2    : read_value = noise_mean0[23:16];
      ADDR_NOISE_MEAN0 + 7'd3    : read_value = noise_mean0[31:24];
      ADDR_NOISE_MEAN1           : read_value = noise_mean1[7:0];
      ADDR_NOISE_MEAN1 + 7'd1    : read_value = noise_mean1[15:8];
      ADDR_NOISE_MEAN1 + 7'd2    : read_value = noise_mean1[23:16];
      ADDR_NOISE_MEAN1 + 7'd3    : read_value = noise_mean1[31:24];
      default                    : read_value = 8'h00;
    endcase
  end

  // --------------------------------------------------------------------
  // Forwarding
  // --------------------------------------------------------------------

  logic [7:0] forward_data;

  always_comb begin
    forward_data = in_data;
    if (position == 3'd0) begin
      if (in_data == 8'h00) begin
        forward_data = HOP_ANSWERED;
      end else if (in_data != HOP_ANSWERED) begin
        forward_data = in_data - 8'd1;
      end
    end else if (position == 3'd2 && target && !address[7]) begin
      forward_data = read_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 8'h00;
    end else begin
      ring_out_valid <= active;
      ring_out_data  <= active ? forward_data : 8'h00;
    end
  end

endmodule
