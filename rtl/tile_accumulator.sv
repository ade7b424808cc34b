// ===========================================================================
// tile_accumulator.sv   Wide accumulator split with a carry register
// ===========================================================================

module tile_accumulator #(
  parameter int WIDTH = 48,
  parameter int LOW   = 24
) (
  input  logic             clk,
  input  logic             clear,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] total
);

  // The high half takes the low half's carry one cycle late, so the total
  // is exact one cycle after the last nonzero addend.
  logic [LOW-1:0]       low_sum;
  logic [WIDTH-LOW-1:0] high_sum;
  logic                 carry;

  always_ff @(posedge clk) begin
    if (clear) begin
      low_sum  <= '0;
      high_sum <= '0;
      carry    <= 1'b0;
    end else begin
      {carry, low_sum} <= {1'b0, low_sum} + {1'b0, addend[LOW-1:0]};
      high_sum         <= high_sum + addend[WIDTH-1:LOW] + {{(WIDTH-LOW-1){1'b0}}, carry};
    end
  end

  assign total = {high_sum, low_sum};

endmodule
