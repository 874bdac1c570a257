// ----------------------------------------------------------------------
// ddce_window_buffer.sv: ping-pong window SRAMs and read ports
// ----------------------------------------------------------------------

module ddce_window_buffer #(
  parameter int FFT_TAG_WIDTH = 13,
  parameter int REF_TAG_WIDTH = 16
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     pipe_en,
  input  logic                     scan_en,

  input  logic                     wr0_en,
  input  logic                     wr0_parity,
  input  logic [8:0]               wr0_addr,
  input  logic [127:0]             wr0_data,
  input  logic                     wr1_en,
  input  logic                     wr1_parity,
  input  logic [8:0]               wr1_addr,
  input  logic [127:0]             wr1_data,

  input  logic                     fft_req_valid,
  input  logic                     fft_req_antenna,
  input  logic                     fft_req_parity,
  input  logic [8:0]               fft_req_addr,
  input  logic [1:0]               fft_req_sample,
  input  logic [FFT_TAG_WIDTH-1:0] fft_req_tag,
  output logic                     fft_rsp_valid,
  output logic [31:0]              fft_rsp_data,
  output logic [FFT_TAG_WIDTH-1:0] fft_rsp_tag,

  input  logic                     ref_req_valid,
  input  logic                     ref_req_antenna,
  input  logic                     ref_req_parity,
  input  logic [8:0]               ref_req_addr,
  input  logic [1:0]               ref_req_sample,
  input  logic [REF_TAG_WIDTH-1:0] ref_req_tag,
  output logic                     ref_rsp_valid,
  output logic [31:0]              ref_rsp_data,
  output logic [REF_TAG_WIDTH-1:0] ref_rsp_tag
);

  // ==================================================================
  // Read path clock gates
  // ==================================================================

  logic fft_request_clk;
  logic fft_access_clk;
  logic fft_data_clk;
  logic ref_request_clk;
  logic ref_access_clk;
  logic ref_data_clk;

  ddce_clock_gate u_fft_request_gate (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(fft_request_clk));
  ddce_clock_gate u_fft_access_gate  (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(fft_access_clk));
  ddce_clock_gate u_fft_data_gate    (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(fft_data_clk));
  ddce_clock_gate u_ref_request_gate (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(ref_request_clk));
  ddce_clock_gate u_ref_access_gate  (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(ref_access_clk));
  ddce_clock_gate u_ref_data_gate    (.clk(clk), .enable(pipe_en), .test_enable(scan_en), .gated_clk(ref_data_clk));

  // ==================================================================
  // Request registers
  // ==================================================================

  logic                     fft_request_valid;
  logic                     fft_request_antenna;
  logic                     fft_request_parity;
  logic [8:0]               fft_request_addr;
  logic [1:0]               fft_request_sample;
  logic [FFT_TAG_WIDTH-1:0] fft_request_tag;

  logic                     ref_request_valid;
  logic                     ref_request_antenna;
  logic                     ref_request_parity;
  logic [8:0]               ref_request_addr;
  logic [1:0]               ref_request_sample;
  logic [REF_TAG_WIDTH-1:0] ref_request_tag;

  always_ff @(posedge fft_request_clk) begin
    if (reset) begin
      fft_request_valid <= 1'b0;
    end else begin
      fft_request_valid <= fft_req_valid;
    end
  end

  always_ff @(posedge fft_request_clk) begin
    fft_request_antenna <= fft_req_antenna;
    fft_request_parity  <= fft_req_parity;
    fft_request_addr    <= fft_req_addr;
    fft_request_sample  <= fft_req_sample;
    fft_request_tag     <= fft_req_tag;
  end

  always_ff @(posedge ref_request_clk) begin
    if (reset) begin
      ref_request_valid <= 1'b0;
    end else begin
      ref_request_valid <= ref_req_valid;
    end
  end

  always_ff @(posedge ref_request_clk) begin
    ref_request_antenna <= ref_req_antenna;
    ref_request_parity  <= ref_req_parity;
    ref_request_addr    <= ref_req_addr;
    ref_request_sample  <= ref_req_sample;
    ref_request_tag     <= ref_req_tag;
  end

  // ==================================================================
  // Access registers
  // ==================================================================

  logic                     fft_access_valid;
  logic                     fft_access_antenna;
  logic                     fft_access_parity;
  logic [8:0]               fft_access_addr;
  logic [1:0]               fft_access_sample;
  logic [FFT_TAG_WIDTH-1:0] fft_access_tag;

  logic                     ref_access_valid;
  logic                     ref_access_antenna;
  logic                     ref_access_parity;
  logic [8:0]               ref_access_addr;
  logic [1:0]               ref_access_sample;
  logic [REF_TAG_WIDTH-1:0] ref_access_tag;

  always_ff @(posedge fft_access_clk) begin
    if (reset) begin
      fft_access_valid <= 1'b0;
    end else begin
      fft_access_valid <= fft_request_valid;
    end
  end

  always_ff @(posedge fft_access_clk) begin
    fft_access_antenna <= fft_request_antenna;
    fft_access_parity  <= fft_request_parity;
    fft_access_addr    <= fft_request_addr;
    fft_access_sample  <= fft_request_sample;
    fft_access_tag     <= fft_request_tag;
  end

  always_ff @(posedge ref_access_clk) begin
    if (reset) begin
      ref_access_valid <= 1'b0;
    end else begin
      ref_access_valid <= ref_request_valid;
    end
  end

  always_ff @(posedge ref_access_clk) begin
    ref_access_antenna <= ref_request_antenna;
    ref_access_parity  <= ref_request_parity;
    ref_access_addr    <= ref_request_addr;
    ref_access_sample  <= ref_request_sample;
    ref_access_tag     <= ref_request_tag;
  end

  // ==================================================================
  // SRAM read addresses
  // ==================================================================

  // The SRAM clock is not gated, so it keeps reading while pipe_en is low.
  // Each reader then presents the access register's address, one step
  // behind its request register, so the word that the read-data register
  // has still to take is read again instead of being replaced.
  logic       fft_read_valid;
  logic       fft_read_antenna;
  logic       fft_read_parity;
  logic [8:0] fft_read_addr;

  logic       ref_read_valid;
  logic       ref_read_antenna;
  logic       ref_read_parity;
  logic [8:0] ref_read_addr;

  assign fft_read_valid   = pipe_en ? fft_request_valid   : fft_access_valid;
  assign fft_read_antenna = pipe_en ? fft_request_antenna : fft_access_antenna;
  assign fft_read_parity  = pipe_en ? fft_request_parity  : fft_access_parity;
  assign fft_read_addr    = pipe_en ? fft_request_addr    : fft_access_addr;

  assign ref_read_valid   = pipe_en ? ref_request_valid   : ref_access_valid;
  assign ref_read_antenna = pipe_en ? ref_request_antenna : ref_access_antenna;
  assign ref_read_parity  = pipe_en ? ref_request_parity  : ref_access_parity;
  assign ref_read_addr    = pipe_en ? ref_request_addr    : ref_access_addr;

  // ==================================================================
  // Bank select
  // ==================================================================

  logic [7:0]   write_hit;
  logic [7:0]   fft_hit;
  logic [7:0]   ref_hit;
  logic [7:0]   bank_ce;
  logic [7:0]   bank_we;
  logic [7:0]   bank_addr  [0:7];
  logic [127:0] bank_wdata [0:7];
  logic [127:0] bank_rdata [0:7];

  always_comb begin
    for (int idx = 0; idx < 8; idx++) begin
      if (idx < 4) begin
        write_hit[idx]  = wr0_en & (wr0_parity == idx[1]) & (wr0_addr[8] == idx[0]);
        bank_wdata[idx] = wr0_data;
      end else begin
        write_hit[idx]  = wr1_en & (wr1_parity == idx[1]) & (wr1_addr[8] == idx[0]);
        bank_wdata[idx] = wr1_data;
      end
      fft_hit[idx] = fft_read_valid
                   & ({fft_read_antenna, fft_read_parity, fft_read_addr[8]} == idx[2:0]);
      ref_hit[idx] = ref_read_valid
                   & ({ref_read_antenna, ref_read_parity, ref_read_addr[8]} == idx[2:0]);
      bank_ce[idx] = write_hit[idx] | fft_hit[idx] | ref_hit[idx];
      bank_we[idx] = write_hit[idx];
      if (write_hit[idx]) begin
        bank_addr[idx] = (idx < 4) ? wr0_addr[7:0] : wr1_addr[7:0];
      end else if (fft_hit[idx]) begin
        bank_addr[idx] = fft_read_addr[7:0];
      end else begin
        bank_addr[idx] = ref_read_addr[7:0];
      end
    end
  end

  // ==================================================================
  // SRAM banks, index 4a + 2p + h
  // ==================================================================

  ddce_sram u_bank_0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  ddce_sram u_bank_1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  ddce_sram u_bank_2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  ddce_sram u_bank_3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  ddce_sram u_bank_4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  ddce_sram u_bank_5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  ddce_sram u_bank_6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  ddce_sram u_bank_7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));

  // ==================================================================
  // Read select and read-data registers
  // ==================================================================

  // The two readers never share an antenna, so each antenna needs one
  // word and sample select, steered by whichever reader owns it.
  logic [1:0]   fft_owns;
  logic [1:0]   select_parity;
  logic [1:0]   select_half;
  logic [1:0]   select_sample [0:1];
  logic [127:0] antenna_word  [0:1];
  logic [31:0]  antenna_sample [0:1];
  logic [31:0]  fft_sample;
  logic [31:0]  ref_sample;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      fft_owns[a]       = fft_access_valid & (fft_access_antenna == a[0]);
      select_parity[a]  = fft_owns[a] ? fft_access_parity  : ref_access_parity;
      select_half[a]    = fft_owns[a] ? fft_access_addr[8] : ref_access_addr[8];
      select_sample[a]  = fft_owns[a] ? fft_access_sample  : ref_access_sample;
      antenna_word[a]   = bank_rdata[{a[0], select_parity[a], select_half[a]}];
      antenna_sample[a] = antenna_word[a][32 * select_sample[a] +: 32];
    end
  end

  assign fft_sample = antenna_sample[fft_access_antenna];
  assign ref_sample = antenna_sample[ref_access_antenna];

  always_ff @(posedge fft_data_clk) begin
    if (reset) begin
      fft_rsp_valid <= 1'b0;
    end else begin
      fft_rsp_valid <= fft_access_valid;
    end
  end

  // Idle slots carry zero so that no unknown read word enters the transform.
  always_ff @(posedge fft_data_clk) begin
    fft_rsp_data <= fft_access_valid ? fft_sample : 32'd0;
    fft_rsp_tag  <= fft_access_tag;
  end

  always_ff @(posedge ref_data_clk) begin
    if (reset) begin
      ref_rsp_valid <= 1'b0;
    end else begin
      ref_rsp_valid <= ref_access_valid;
    end
  end

  always_ff @(posedge ref_data_clk) begin
    ref_rsp_data <= ref_access_valid ? ref_sample : 32'd0;
    ref_rsp_tag  <= ref_access_tag;
  end

  // ==================================================================
  // Access conflicts
  // ==================================================================

  always @(posedge clk) begin
    if (!reset) begin
      assert ((write_hit & (fft_hit | ref_hit)) == 8'd0);
      assert (!(fft_read_valid & ref_read_valid & (fft_read_antenna == ref_read_antenna)));
    end
  end

endmodule
