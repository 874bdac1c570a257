// ----------------------------------------------------------------------
// ddce_const_cdc.sv: frame constants and status clock crossings
// ----------------------------------------------------------------------

module ddce_const_cdc (
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic [6:0]  staging_window_start,
  input  logic [7:0]  staging_threshold,
  input  logic [4:0]  staging_pilot_scale,
  input  logic        commit,
  output logic        commit_busy,
  output logic        core_valid,
  output logic [7:0]  ring_frame_count,
  output logic [7:0]  ring_overrun_count,
  output logic [7:0]  ring_misalign_count,
  output logic [7:0]  ring_incomplete_count,
  output logic [31:0] ring_noise_mean0,
  output logic [31:0] ring_noise_mean1,

  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        pipe_en,
  output logic [6:0]  active_window_start,
  output logic [7:0]  active_threshold,
  output logic [4:0]  active_pilot_scale,
  output logic        active_valid,
  output logic        copy_request,
  input  logic [7:0]  frame_count,
  input  logic [7:0]  overrun_count,
  input  logic [7:0]  misalign_count,
  input  logic [7:0]  incomplete_count,
  input  logic        list_valid,
  input  logic        list_antenna,
  input  logic [31:0] noise_mean
);

  // --------------------------------------------------------------------
  // Constant sets
  // --------------------------------------------------------------------

  localparam int          SET_WIDTH        = 20;
  localparam int          STATUS_WIDTH     = 96;
  localparam logic [6:0]  WINDOW_START_MAX = 7'd96;
  localparam logic [19:0] DEFAULT_SET      = {5'h0F, 8'h40, 7'h00};

  logic [SET_WIDTH-1:0] staging_set;
  logic [SET_WIDTH-1:0] committed_set;
  logic [6:0]           committed_window_start;

  assign staging_set            = {staging_pilot_scale, staging_threshold, staging_window_start};
  assign committed_window_start = committed_set[6:0];

  // --------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------

  logic offer;
  logic offer_sync;
  logic ack;
  logic ack_sync;
  logic fetch;
  logic fetch_sync;
  logic status_req;
  logic status_req_sync;
  logic status_ack;
  logic status_ack_sync;

  ddce_sync u_offer_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (offer),
    .q     (offer_sync)
  );

  ddce_sync u_ack_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (ack),
    .q     (ack_sync)
  );

  ddce_sync u_fetch_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (fetch),
    .q     (fetch_sync)
  );

  ddce_sync u_valid_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (active_valid),
    .q     (core_valid)
  );

  ddce_sync u_status_req_sync (
    .clk   (ring_clk),
    .reset (ring_reset),
    .d     (status_req),
    .q     (status_req_sync)
  );

  ddce_sync u_status_ack_sync (
    .clk   (core_clk),
    .reset (core_reset),
    .d     (status_ack),
    .q     (status_ack_sync)
  );

  // --------------------------------------------------------------------
  // Constants handshake, ring side
  // --------------------------------------------------------------------

  logic commit_pending;
  logic restore;

  // A ring reset drops the offer at once but restores the committed set
  // one edge later at the earliest, so a set that the core is copying
  // stays still for a full ring cycle after the offer falls. The core
  // ends a copy within five core cycles (4.4 ns) of the offer, well inside
  // that cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      offer          <= 1'b0;
      commit_pending <= 1'b0;
      if (!offer) begin
        committed_set <= DEFAULT_SET;
        restore       <= 1'b0;
      end else begin
        restore       <= 1'b1;
      end
    end else begin
      if (commit) begin
        commit_pending <= 1'b1;
      end

      if (!offer && restore) begin
        committed_set <= DEFAULT_SET;
        restore       <= 1'b0;
      end else if (!offer && !ack_sync) begin
        if (commit_pending) begin
          committed_set  <= staging_set;
          commit_pending <= commit;
          offer          <= 1'b1;
        end else if (fetch_sync) begin
          offer          <= 1'b1;
        end
      end else if (offer && ack_sync) begin
        offer <= 1'b0;
      end
    end
  end

  assign commit_busy = commit_pending | offer;

  // --------------------------------------------------------------------
  // Constants handshake, core side
  // --------------------------------------------------------------------

  logic copy_armed;

  // The copy is taken at the edge that ends the cycle in which pipe_en is
  // low, one cycle after copy_request.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_valid <= 1'b0;
      ack          <= 1'b0;
      fetch        <= 1'b0;
      copy_request <= 1'b0;
      copy_armed   <= 1'b0;
    end else begin
      fetch        <= !active_valid;
      copy_request <= offer_sync && !ack && !copy_request && !copy_armed;
      copy_armed   <= copy_request;

      if (copy_armed) begin
        active_valid <= 1'b1;
        ack          <= 1'b1;
      end else if (!offer_sync && ack) begin
        ack          <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_window_start <= DEFAULT_SET[6:0];
      active_threshold    <= DEFAULT_SET[14:7];
      active_pilot_scale  <= DEFAULT_SET[19:15];
    end else if (copy_armed) begin
      active_window_start <= (committed_window_start > WINDOW_START_MAX) ? WINDOW_START_MAX : committed_window_start;
      active_threshold    <= committed_set[14:7];
      active_pilot_scale  <= committed_set[19:15];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset) begin
      assert (!(copy_armed && pipe_en));
    end
  end

  // --------------------------------------------------------------------
  // Status, core side
  // --------------------------------------------------------------------

  logic [31:0]             noise_mean0;
  logic [31:0]             noise_mean1;
  logic [STATUS_WIDTH-1:0] status_hold;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      noise_mean0 <= '0;
      noise_mean1 <= '0;
    end else if (list_valid) begin
      if (list_antenna) begin
        noise_mean1 <= noise_mean;
      end else begin
        noise_mean0 <= noise_mean;
      end
    end
  end

  // A core reset drops status_req without a handshake, and the ring side
  // can act on the stale request for up to three ring cycles. The hold
  // register is therefore not reloaded for 63 core cycles (56 ns) after
  // the reset.
  logic [5:0] status_settle;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_settle <= '1;
    end else if (status_settle != '0) begin
      status_settle <= status_settle - 6'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      status_req <= 1'b0;
    end else if (!status_req && !status_ack_sync && status_settle == '0) begin
      status_hold <= {noise_mean1, noise_mean0, incomplete_count, misalign_count, overrun_count, frame_count};
      status_req  <= 1'b1;
    end else if (status_req && status_ack_sync) begin
      status_req  <= 1'b0;
    end
  end

  // --------------------------------------------------------------------
  // Status, ring side
  // --------------------------------------------------------------------

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_ack            <= 1'b0;
      ring_frame_count      <= '0;
      ring_overrun_count    <= '0;
      ring_misalign_count   <= '0;
      ring_incomplete_count <= '0;
      ring_noise_mean0      <= '0;
      ring_noise_mean1      <= '0;
    end else if (status_req_sync && !status_ack) begin
      status_ack            <= 1'b1;
      ring_frame_count      <= status_hold[7:0];
      ring_overrun_count    <= status_hold[15:8];
      ring_misalign_count   <= status_hold[23:16];
      ring_incomplete_count <= status_hold[31:24];
      ring_noise_mean0      <= status_hold[63:32];
      ring_noise_mean1      <= status_hold[95:64];
    end else if (!status_req_sync && status_ack) begin
      status_ack            <= 1'b0;
    end
  end

endmodule
