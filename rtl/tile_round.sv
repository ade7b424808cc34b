// ===========================================================================
// tile_round.sv   Final rounding bit and 24-bit saturation
// ===========================================================================

module tile_round (
  input  logic signed [24:0] word,
  input  logic               fits,
  input  logic               negative,
  output logic signed [23:0] result
);

  localparam logic signed [23:0] LARGEST = 24'sh7FFFFF;

  logic signed [25:0] rounded;

  assign rounded = (26'(word) + 26'sd1) >>> 1;

  always_comb begin
    if (!fits)
      result = negative ? -LARGEST : LARGEST;
    else if (rounded == 26'sh0800000)
      result = LARGEST;
    else if (rounded == -26'sh0800000)
      result = -LARGEST;
    else
      result = rounded[23:0];
  end

endmodule
