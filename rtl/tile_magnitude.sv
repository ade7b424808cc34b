// ===========================================================================
// tile_magnitude.sv   Slot magnitude and inclusion test
// ===========================================================================

module tile_magnitude (
  input  logic               clk,
  input  logic signed [19:0] in_i,
  input  logic signed [19:0] in_q,
  input  logic        [23:0] in_power,
  input  logic        [7:0]  theta,
  input  logic        [4:0]  m_value,
  output logic        [39:0] energy,     // two cycles after the slot
  output logic               included,   // three cycles after the slot
  output logic signed [41:0] excess,     // M P 4096 - E, three cycles
  output logic        [23:0] power       // three cycles
);

  // Squares and M P
  logic [38:0] i_square;
  logic [38:0] q_square;
  logic [28:0] m_power_1;
  logic [23:0] power_1;

  always_ff @(posedge clk) begin
    i_square  <= 39'(in_i * in_i);
    q_square  <= 39'(in_q * in_q);
    m_power_1 <= m_value * in_power;
    power_1   <= in_power;
  end

  // Energy and threshold
  logic [35:0] threshold;
  logic [28:0] m_power_2;
  logic [23:0] power_2;

  always_ff @(posedge clk) begin
    energy    <= {1'b0, i_square} + {1'b0, q_square};
    threshold <= 36'(theta * m_power_1);
    m_power_2 <= m_power_1;
    power_2   <= power_1;
  end

  // Inclusion
  always_ff @(posedge clk) begin
    included <= (power_2 != 24'd0) && (energy != 40'd0) && (energy >= {threshold, 4'd0});
    excess   <= $signed({1'b0, m_power_2, 12'd0}) - $signed({2'b00, energy});
    power    <= power_2;
  end

endmodule
