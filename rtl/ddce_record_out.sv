// ----------------------------------------------------------------------
// ddce_record_out.sv: path record output and global enable
// ----------------------------------------------------------------------

module ddce_record_out (
  input  logic        clk,
  input  logic        reset,

  input  logic        record_valid,
  input  logic [63:0] record_data,
  input  logic        record_last,
  input  logic        copy_request,
  output logic        pipe_en,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  // --------------------------------------------------------------------
  // Record acceptance
  // --------------------------------------------------------------------

  // The producer's record register is gated by pipe_en, so a record that
  // finds no room stays there until taken. The taken flag keeps it from
  // being read twice while the enable is low.
  logic        taken;
  logic        offered;
  logic        accept;
  logic        out_load;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;

  assign out_load = !m_axis_tvalid || m_axis_tready;
  assign offered  = record_valid && !taken;
  assign accept   = offered && (out_load || !skid_valid);

  always_ff @(posedge clk) begin
    if (reset || pipe_en) begin
      taken <= 1'b0;
    end else if (accept) begin
      taken <= 1'b1;
    end
  end

  // --------------------------------------------------------------------
  // Output and skid registers
  // --------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      skid_valid    <= 1'b0;
    end else if (out_load) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        skid_valid    <= accept;
      end else begin
        m_axis_tvalid <= accept;
      end
    end else if (accept) begin
      skid_valid    <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (out_load) begin
      if (skid_valid) begin
        m_axis_tdata <= skid_data;
        m_axis_tlast <= skid_last;
      end else begin
        m_axis_tdata <= record_data;
        m_axis_tlast <= record_last;
      end
    end
    if (accept && (skid_valid || !out_load)) begin
      skid_data <= record_data;
      skid_last <= record_last;
    end
  end

  // --------------------------------------------------------------------
  // Global enable
  // --------------------------------------------------------------------

  // With a full output register and a low tready, out_load is low and the
  // enable falls at this edge. Otherwise it falls when the skid fills.
  always_ff @(posedge clk) begin
    if (reset) begin
      pipe_en <= 1'b1;
    end else begin
      pipe_en <= out_load && !(skid_valid && accept) && !copy_request;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(pipe_en && offered) || accept);
    end
  end

endmodule
