// ===========================================================================
// tile_reciprocal.sv   Pipelined reciprocal mantissa, floor(2^31 / m)
// ===========================================================================

module tile_reciprocal (
  input  logic        clk,
  input  logic [15:0] mantissa,
  output logic [16:0] reciprocal
);

  localparam int STAGES = 8;

  logic [15:0] remainder [STAGES];
  logic [15:0] divisor   [STAGES];
  logic        exact     [STAGES+1];

  // A mantissa of exactly 2^15 gives 2^16, which the 16 restoring steps
  // cannot reach, so it bypasses them.
  assign remainder[0] = 16'h8000;
  assign divisor[0]   = mantissa;
  assign exact[0]     = mantissa == 16'h8000;

  // Two restoring steps per stage. The first quotient bit is 1 for every
  // mantissa, so it is not stored, and stage s keeps the 2 s + 1 bits after it.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic [17:0]  first_difference;
    logic [15:0]  middle_remainder;
    logic [17:0]  second_difference;
    logic [2*s:0] quotient;

    assign first_difference  = {1'b0, remainder[s], 1'b0} - {2'b00, divisor[s]};
    assign middle_remainder  = first_difference[17] ? {remainder[s][14:0], 1'b0} : first_difference[15:0];
    assign second_difference = {1'b0, middle_remainder, 1'b0} - {2'b00, divisor[s]};

    always_ff @(posedge clk)
      exact[s+1] <= exact[s];

    if (s == 0) begin : g_first
      always_ff @(posedge clk)
        quotient <= ~second_difference[17];
    end else begin : g_next
      always_ff @(posedge clk)
        quotient <= {g_stage[s-1].quotient, ~first_difference[17], ~second_difference[17]};
    end

    if (s < STAGES - 1) begin : g_carry
      always_ff @(posedge clk) begin
        remainder[s+1] <= second_difference[17] ? {middle_remainder[14:0], 1'b0} : second_difference[15:0];
        divisor[s+1]   <= divisor[s];
      end
    end
  end

  assign reciprocal = exact[STAGES] ? 17'h10000 : {2'b01, g_stage[STAGES-1].quotient};

endmodule
