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

  // Partial squares and M P
  logic signed [9:0]  i_high;
  logic        [9:0]  i_low;
  logic signed [9:0]  q_high;
  logic        [9:0]  q_low;
  logic        [19:0] i_high_square;
  logic signed [20:0] i_cross;
  logic        [19:0] i_low_square;
  logic        [19:0] q_high_square;
  logic signed [20:0] q_cross;
  logic        [19:0] q_low_square;
  logic        [28:0] m_power_1;
  logic        [23:0] power_1;

  assign i_high = in_i[19:10];
  assign i_low  = in_i[9:0];
  assign q_high = in_q[19:10];
  assign q_low  = in_q[9:0];

  always_ff @(posedge clk) begin
    i_high_square <= 20'(i_high * i_high);
    i_cross       <= i_high * $signed({1'b0, i_low});
    i_low_square  <= i_low * i_low;
    q_high_square <= 20'(q_high * q_high);
    q_cross       <= q_high * $signed({1'b0, q_low});
    q_low_square  <= q_low * q_low;
    m_power_1     <= m_value * in_power;
    power_1       <= in_power;
  end

  // Energy in one sum, and the threshold
  logic [35:0] threshold;
  logic [28:0] m_power_2;
  logic [23:0] power_2;

  always_ff @(posedge clk) begin
    energy    <= 40'({i_high_square, i_low_square}) + 40'({q_high_square, q_low_square})
               + 40'({{8{i_cross[20]}}, i_cross, 11'd0}) + 40'({{8{q_cross[20]}}, q_cross, 11'd0});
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
