// ----------------------------------------------------------------------
// ddce_refine_bank.sv: fractional Doppler and gain refinement bank
// ----------------------------------------------------------------------

module ddce_refine_bank #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             pipe_en,
  input  logic             scan_en,
  input  logic             list_valid,
  input  logic             list_antenna,
  input  logic [3:0]       list_kept,
  input  logic [3:0][4:0]  list_row,
  input  logic [3:0][5:0]  list_bin,
  input  logic [3:0][31:0] list_power,
  input  logic             frame_parity,
  input  logic [4:0]       pilot_scale,
  output logic             ref_req_valid,
  output logic             ref_req_antenna,
  output logic             ref_req_parity,
  output logic [8:0]       ref_req_addr,
  output logic [1:0]       ref_req_sample,
  output logic [7:0]       ref_req_tag,
  input  logic             ref_rsp_valid,
  input  logic [31:0]      ref_rsp_data,
  input  logic [7:0]       ref_rsp_tag,
  output logic             record_valid,
  output logic [63:0]      record_data,
  output logic             record_last,
  output logic             frame_reads_done
);

  localparam int PASSES = (16 + LANES - 1) / LANES;

  logic gated_clk;

  ddce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (pipe_en),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ====================================================================
  // Path lists, one per antenna
  // ====================================================================

  // Each list is kept with its parity and pilot scale until its last
  // record has left. A later frame may already have replaced the
  // constants of that parity by then.
  logic [1:0]            store_parity;
  logic [1:0][4:0]       store_scale;
  logic [1:0][3:0]       store_kept;
  logic [1:0][3:0][4:0]  store_row;
  logic [1:0][3:0][5:0]  store_bin;
  logic [1:0][3:0][31:0] store_power;

  logic                 header_clk;
  logic [1:0][3:0]      entry_clk;
  logic                 header_enable;
  logic [1:0]           entry_enable;

  assign header_enable = pipe_en && (list_valid || reset);

  ddce_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_enable),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (reset) begin
      store_kept <= '0;
    end else begin
      store_kept[list_antenna]   <= list_kept;
      store_parity[list_antenna] <= frame_parity;
      store_scale[list_antenna]  <= pilot_scale;
    end
  end

  for (genvar a = 0; a < 2; a++) begin : g_store
    assign entry_enable[a] = pipe_en && list_valid && list_antenna == 1'(a);

    for (genvar i = 0; i < 4; i++) begin : g_entry
      ddce_clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (entry_enable[a]),
        .test_enable (scan_en),
        .gated_clk   (entry_clk[a][i])
      );

      always_ff @(posedge entry_clk[a][i]) begin
        store_row[a][i]   <= list_row[i];
        store_bin[a][i]   <= list_bin[i];
        store_power[a][i] <= list_power[i];
      end
    end
  end

  // ====================================================================
  // Read issue
  // ====================================================================

  // Lists are refined in arrival order, antenna 0 then antenna 1. A
  // kept path takes PASSES passes of 64 reads, a null slot one idle
  // cycle.
  logic [1:0] issue_pending;
  logic       issue_busy;
  logic       issue_antenna;
  logic [1:0] issue_slot;
  logic [2:0] issue_pass;
  logic [5:0] issue_k;
  logic [3:0] issue_kept;
  logic [4:0] issue_row;
  logic       issue_start;
  logic       issue_read;
  logic       issue_path_end;
  logic       issue_list_end;
  logic       issue_final_read;
  logic [3:0] kept_above;

  assign issue_kept       = store_kept[issue_antenna];
  // One variable index per select keeps the code readable to Icarus too.
  logic [3:0][4:0] issue_antenna_rows;

  assign issue_antenna_rows = store_row[issue_antenna];
  assign issue_row        = issue_antenna_rows[issue_slot];
  assign issue_start      = !issue_busy && issue_pending[issue_antenna];
  assign issue_read       = issue_busy && issue_kept[issue_slot];
  assign issue_path_end   = issue_read && issue_k == 6'd63 && issue_pass == 3'(PASSES - 1);
  assign issue_list_end   = issue_busy && issue_slot == 2'd3 && (issue_path_end || !issue_read);
  assign kept_above       = issue_kept & ~((4'd2 << issue_slot) - 4'd1);
  assign issue_final_read = issue_path_end && kept_above == 4'd0;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      issue_pending <= '0;
      issue_busy    <= 1'b0;
      issue_antenna <= 1'b0;
      issue_slot    <= '0;
      issue_pass    <= '0;
      issue_k       <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (list_valid && list_antenna == 1'(a)) begin
          issue_pending[a] <= 1'b1;
        end else if (issue_start && issue_antenna == 1'(a)) begin
          issue_pending[a] <= 1'b0;
        end
      end

      if (issue_start) begin
        issue_busy <= 1'b1;
        issue_slot <= '0;
        issue_pass <= '0;
        issue_k    <= '0;
      end else if (issue_list_end) begin
        issue_busy    <= 1'b0;
        issue_antenna <= !issue_antenna;
      end else if (issue_busy && !issue_read) begin
        issue_slot <= issue_slot + 2'd1;
      end else if (issue_read) begin
        issue_k <= issue_k + 6'd1;
        if (issue_k == 6'd63) begin
          if (issue_path_end) begin
            issue_pass <= '0;
            issue_slot <= issue_slot + 2'd1;
          end else begin
            issue_pass <= issue_pass + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      ref_req_valid    <= 1'b0;
      frame_reads_done <= 1'b0;
    end else begin
      ref_req_valid    <= issue_read;
      frame_reads_done <= issue_antenna
                        && ((issue_start && issue_kept == 4'd0) || issue_final_read);
    end
  end

  always_ff @(posedge gated_clk) begin
    ref_req_antenna <= issue_antenna;
    ref_req_parity  <= store_parity[issue_antenna];
    ref_req_addr    <= {issue_k, issue_row[4:2]};
    ref_req_sample  <= issue_row[1:0];
    ref_req_tag     <= {issue_k == 6'd0, issue_k == 6'd63, issue_pass, issue_antenna, issue_slot};
  end

  // ====================================================================
  // Response control
  // ====================================================================

  // The tag names the path and pass of each returned sample. Lane l of
  // pass p evaluates offset index p * LANES + l, whose phase step is
  // 16 d + p * LANES + l - 8 modulo 1024.
  logic       response_first;
  logic       response_last;
  logic [2:0] response_pass;
  logic       response_antenna;
  logic [1:0] response_slot;
  logic [5:0] response_bin;

  assign {response_first, response_last, response_pass, response_antenna, response_slot} = ref_rsp_tag;
  logic [3:0][5:0] response_antenna_bins;

  assign response_antenna_bins = store_bin[response_antenna];
  assign response_bin = response_antenna_bins[response_slot];

  // Each stage of the response pipeline loads only behind a valid
  // sample, so every stage has its own clock gate.
  logic [5:0]       control_valid;
  logic [5:0]       control_first;
  logic [5:0]       control_last;
  logic [5:0][2:0]  control_pass;
  logic [5:0]       control_antenna;
  logic [5:0][1:0]  control_slot;
  logic [5:0][9:0]  control_base;
  logic [5:0]       stage_valid;
  logic [5:0]       stage_clk;
  logic [5:0]       stage_enable;

  assign stage_valid  = {control_valid[4:0], ref_rsp_valid};
  assign stage_enable = {6{pipe_en}} & stage_valid;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      control_valid <= '0;
    end else begin
      control_valid <= stage_valid;
    end
  end

  for (genvar s = 0; s < 6; s++) begin : g_stage
    ddce_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    control_first[0]   <= response_first;
    control_last[0]    <= response_last;
    control_pass[0]    <= response_pass;
    control_antenna[0] <= response_antenna;
    control_slot[0]    <= response_slot;
    control_base[0]    <= {response_bin, 4'd0} + 10'(response_pass * LANES) - 10'd8;
  end

  for (genvar s = 1; s < 6; s++) begin : g_control
    always_ff @(posedge stage_clk[s]) begin
      control_first[s]   <= control_first[s - 1];
      control_last[s]    <= control_last[s - 1];
      control_pass[s]    <= control_pass[s - 1];
      control_antenna[s] <= control_antenna[s - 1];
      control_slot[s]    <= control_slot[s - 1];
      control_base[s]    <= control_base[s - 1];
    end
  end

  // ====================================================================
  // Sample recoding
  // ====================================================================

  // The sample waits two cycles for the lanes' phasor tables. Its radix-4
  // Booth digits are formed once here, ahead of each lane's own register.
  logic [31:0]     sample_delayed;
  logic [31:0]     sample_aligned;
  logic [1:0][7:0] digit_one;
  logic [1:0][7:0] digit_two;
  logic [1:0][7:0] digit_negative;

  always_ff @(posedge stage_clk[0]) begin
    sample_delayed <= ref_rsp_data;
  end

  always_ff @(posedge stage_clk[1]) begin
    sample_aligned <= sample_delayed;
  end

  for (genvar s = 0; s < 2; s++) begin : g_booth
    always_comb begin
      logic [16:0] extended;
      logic [2:0]  group;

      extended = {sample_aligned[16 * s +: 16], 1'b0};
      for (int i = 0; i < 8; i++) begin
        group                = extended[2 * i +: 3];
        digit_one[s][i]      = group[1] ^ group[0];
        digit_two[s][i]      = group == 3'b100 || group == 3'b011;
        digit_negative[s][i] = group[2];
      end
    end
  end

  // ====================================================================
  // Lanes
  // ====================================================================

  logic [LANES-1:0][31:0] result_re;
  logic [LANES-1:0][31:0] result_im;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    ddce_refine_lane #(
      .LANES (LANES),
      .LANE  (l)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .pipe_en        (pipe_en),
      .scan_en        (scan_en),
      .digit_one      (digit_one),
      .digit_two      (digit_two),
      .digit_negative (digit_negative),
      .phase_valid    (control_valid[0]),
      .phase_first    (control_first[0]),
      .phase_base     (control_base[0]),
      .sum_valid      (control_valid[3]),
      .sum_last       (control_last[3]),
      .result_re      (result_re[l]),
      .result_im      (result_im[l])
    );
  end

  // ====================================================================
  // Power and best offset
  // ====================================================================

  logic        best_done;
  logic        best_antenna;
  logic [1:0]  best_slot;
  logic [31:0] best_re;
  logic [31:0] best_im;
  logic [9:0]  best_doppler;

  ddce_refine_power #(
    .LANES (LANES)
  ) u_power (
    .clk          (clk),
    .reset        (reset),
    .pipe_en      (pipe_en),
    .scan_en      (scan_en),
    .load         (control_valid[5] && control_last[5]),
    .load_pass    (control_pass[5]),
    .load_antenna (control_antenna[5]),
    .load_slot    (control_slot[5]),
    .load_base    (control_base[5]),
    .result_re    (result_re),
    .result_im    (result_im),
    .done         (best_done),
    .done_antenna (best_antenna),
    .done_slot    (best_slot),
    .done_re      (best_re),
    .done_im      (best_im),
    .done_doppler (best_doppler)
  );

  // ====================================================================
  // Gain
  // ====================================================================

  logic        gain_valid;
  logic [15:0] gain_re;
  logic [15:0] gain_im;
  logic [9:0]  gain_doppler;
  logic [15:0] gain_power;
  logic        gain_taken;

  logic [3:0][31:0] best_antenna_powers;

  assign best_antenna_powers = store_power[best_antenna];

  ddce_refine_gain u_gain (
    .clk         (clk),
    .reset       (reset),
    .pipe_en     (pipe_en),
    .scan_en     (scan_en),
    .in_valid    (best_done),
    .in_re       (best_re),
    .in_im       (best_im),
    .in_doppler  (best_doppler),
    .in_scale    (store_scale[best_antenna]),
    .in_power    (best_antenna_powers[best_slot]),
    .taken       (gain_taken),
    .out_valid   (gain_valid),
    .out_re      (gain_re),
    .out_im      (gain_im),
    .out_doppler (gain_doppler),
    .out_power   (gain_power)
  );

  // ====================================================================
  // Records in slot order
  // ====================================================================

  // Null slots give their record at once. A kept slot waits for its
  // gain, and gains arrive in the same order as the slots.
  logic [1:0] walk_pending;
  logic       walk_busy;
  logic       walk_antenna;
  logic [1:0] walk_slot;
  logic       walk_kept;
  logic       walk_emit;

  logic [3:0]      walk_antenna_kept;
  logic [3:0][4:0] walk_antenna_rows;

  assign walk_antenna_kept = store_kept[walk_antenna];
  assign walk_antenna_rows = store_row[walk_antenna];
  assign walk_kept  = walk_antenna_kept[walk_slot];
  assign gain_taken = walk_busy && walk_kept && gain_valid;
  assign walk_emit  = walk_busy && (!walk_kept || gain_valid);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      walk_pending <= '0;
      walk_busy    <= 1'b0;
      walk_antenna <= 1'b0;
      walk_slot    <= '0;
    end else begin
      for (int a = 0; a < 2; a++) begin
        if (list_valid && list_antenna == 1'(a)) begin
          walk_pending[a] <= 1'b1;
        end else if (!walk_busy && walk_antenna == 1'(a)) begin
          walk_pending[a] <= 1'b0;
        end
      end

      if (!walk_busy) begin
        walk_busy <= walk_pending[walk_antenna];
        walk_slot <= '0;
      end else if (walk_emit) begin
        walk_slot <= walk_slot + 2'd1;
        if (walk_slot == 2'd3) begin
          walk_busy    <= 1'b0;
          walk_antenna <= !walk_antenna;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      record_valid <= 1'b0;
      record_last  <= 1'b0;
    end else begin
      record_valid <= walk_emit;
      record_last  <= walk_emit && walk_antenna && walk_slot == 2'd3;
    end
  end

  logic record_clk;
  logic record_enable;

  assign record_enable = pipe_en && walk_emit;

  ddce_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (!walk_kept) begin
      record_data <= {walk_antenna, 63'd0};
    end else begin
      record_data <= {walk_antenna, walk_antenna_rows[walk_slot], gain_doppler,
                      gain_re, gain_im, gain_power};
    end
  end

endmodule
