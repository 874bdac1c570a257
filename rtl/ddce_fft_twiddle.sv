// ----------------------------------------------------------------------
// ddce_fft_twiddle.sv: twiddle table indexed by stream position
// ----------------------------------------------------------------------

module ddce_fft_twiddle #(
  parameter int LOG2_BLOCK = 6
) (
  input  logic        [5:0]  position,
  output logic signed [15:0] cosine,
  output logic signed [15:0] sine,
  output logic               bypass
);

  localparam int SHIFT = 6 - LOG2_BLOCK;

  logic [1:0] quarter;
  logic [1:0] factor;
  logic [5:0] index;
  logic [5:0] product;
  logic [5:0] exponent;

  // ----------------------------------------------------------------------
  // Exponent
  // ----------------------------------------------------------------------

  assign quarter = position[LOG2_BLOCK-1 -: 2];
  assign index   = 6'(position[LOG2_BLOCK-3:0]);

  always_comb begin
    case (quarter)
      2'd0    : factor = 2'd0;
      2'd1    : factor = 2'd2;
      2'd2    : factor = 2'd1;
      default : factor = 2'd3;
    endcase
  end

  assign product  = index * 6'(factor);
  assign exponent = product << SHIFT;
  assign bypass   = exponent == 6'd0;

  // ----------------------------------------------------------------------
  // Table
  // ----------------------------------------------------------------------

  // Entries are min(32767, round(32768 cos(2 pi e / 64))), halves away
  // from zero. The clamp touches entry 0 only, which the sine of e = 16
  // uses and e = 0 never reaches a multiplier.
  function automatic logic signed [15:0] cosine_of(input logic [5:0] e);
    case (e)
      6'd0  : cosine_of =  16'sd32767;
      6'd1  : cosine_of =  16'sd32610;
      6'd2  : cosine_of =  16'sd32138;
      6'd3  : cosine_of =  16'sd31357;
      6'd4  : cosine_of =  16'sd30274;
      6'd5  : cosine_of =  16'sd28899;
      6'd6  : cosine_of =  16'sd27246;
      6'd7  : cosine_of =  16'sd25330;
      6'd8  : cosine_of =  16'sd23170;
      6'd9  : cosine_of =  16'sd20788;
      6'd10 : cosine_of =  16'sd18205;
      6'd11 : cosine_of =  16'sd15447;
      6'd12 : cosine_of =  16'sd12540;
      6'd13 : cosine_of =   16'sd9512;
      6'd14 : cosine_of =   16'sd6393;
      6'd15 : cosine_of =   16'sd3212;
      6'd16 : cosine_of =      16'sd0;
      6'd17 : cosine_of =  -16'sd3212;
      6'd18 : cosine_of =  -16'sd6393;
      6'd19 : cosine_of =  -16'sd9512;
      6'd20 : cosine_of = -16'sd12540;
      6'd21 : cosine_of = -16'sd15447;
      6'd22 : cosine_of = -16'sd18205;
      6'd23 : cosine_of = -16'sd20788;
      6'd24 : cosine_of = -16'sd23170;
      6'd25 : cosine_of = -16'sd25330;
      6'd26 : cosine_of = -16'sd27246;
      6'd27 : cosine_of = -16'sd28899;
      6'd28 : cosine_of = -16'sd30274;
      6'd29 : cosine_of = -16'sd31357;
      6'd30 : cosine_of = -16'sd32138;
      6'd31 : cosine_of = -16'sd32610;
      6'd32 : cosine_of =  16'sh8000;
      6'd33 : cosine_of = -16'sd32610;
      6'd34 : cosine_of = -16'sd32138;
      6'd35 : cosine_of = -16'sd31357;
      6'd36 : cosine_of = -16'sd30274;
      6'd37 : cosine_of = -16'sd28899;
      6'd38 : cosine_of = -16'sd27246;
      6'd39 : cosine_of = -16'sd25330;
      6'd40 : cosine_of = -16'sd23170;
      6'd41 : cosine_of = -16'sd20788;
      6'd42 : cosine_of = -16'sd18205;
      6'd43 : cosine_of = -16'sd15447;
      6'd44 : cosine_of = -16'sd12540;
      6'd45 : cosine_of =  -16'sd9512;
      6'd46 : cosine_of =  -16'sd6393;
      6'd47 : cosine_of =  -16'sd3212;
      6'd48 : cosine_of =      16'sd0;
      6'd49 : cosine_of =   16'sd3212;
      6'd50 : cosine_of =   16'sd6393;
      6'd51 : cosine_of =   16'sd9512;
      6'd52 : cosine_of =  16'sd12540;
      6'd53 : cosine_of =  16'sd15447;
      6'd54 : cosine_of =  16'sd18205;
      6'd55 : cosine_of =  16'sd20788;
      6'd56 : cosine_of =  16'sd23170;
      6'd57 : cosine_of =  16'sd25330;
      6'd58 : cosine_of =  16'sd27246;
      6'd59 : cosine_of =  16'sd28899;
      6'd60 : cosine_of =  16'sd30274;
      6'd61 : cosine_of =  16'sd31357;
      6'd62 : cosine_of =  16'sd32138;
      6'd63 : cosine_of =  16'sd32610;
    endcase
  endfunction

  // sin(2 pi e / 64) = cos(2 pi (e - 16) / 64), entry for entry
  assign cosine = cosine_of(exponent);
  assign sine   = cosine_of(exponent - 6'd16);

endmodule
