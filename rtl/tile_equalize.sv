// ===========================================================================
// tile_equalize.sv   Pass 2: reciprocal, noise ratio and energy
// ===========================================================================

module tile_equalize (
  input  logic               clk,
  input  logic               product_clk,
  input  logic               clear,
  input  logic               rotate,
  input  logic               scaling,
  input  logic               fit_failed,
  input  logic        [23:0] slope,
  input  logic        [23:0] intercept,
  input  logic        [39:0] floor_energy,
  input  logic               slot_load,
  output logic        [15:0] angle,
  input  logic        [39:0] energy_3,
  input  logic               valid_4,
  input  logic               included_4,
  input  logic signed [41:0] excess_4,
  input  logic signed [23:0] rotated_x_7,
  input  logic signed [23:0] rotated_y_7,
  input  logic signed [19:0] fit_u,
  input  logic        [11:0] fit_index,
  output logic signed [31:0] fit_product,
  input  logic signed [23:0] scale_i,
  input  logic signed [23:0] scale_q,
  input  logic        [16:0] gain,
  input  logic        [4:0]  gain_shift,
  output logic signed [23:0] scaled_i,
  output logic signed [23:0] scaled_q,
  output logic               write_enable,
  output logic        [10:0] write_word,
  output logic       [127:0] write_data,
  output logic        [58:0] energy_sum
);

  // ---------------------------------------------------------------------------
  // Rotation angle
  // ---------------------------------------------------------------------------

  // The accumulator holds 255 - th, whose upper 16 bits are -phi modulo 2^16.
  logic [23:0] angle_accumulator;

  always_ff @(posedge clk) begin
    if (clear) begin
      angle_accumulator <= 24'd255 - intercept;
    end else if (slot_load) begin
      angle             <= angle_accumulator[23:8];
      angle_accumulator <= angle_accumulator - slope;
    end
  end

  // ---------------------------------------------------------------------------
  // Normalization of |H|^2
  // ---------------------------------------------------------------------------

  logic [5:0]  leading_zeros;
  logic [39:0] normalized_3;

  always_comb begin
    leading_zeros = 6'd0;
    for (int b = 0; b < 40; b++)
      if (energy_3[b])
        leading_zeros = 6'(39 - b);
  end

  assign normalized_3 = energy_3 << leading_zeros;

  // (E << f) >= (M M power) << 15 is E >= (M M power) << (15 - f), exactly.
  logic [15:0] mantissa_4;
  logic [5:0]  right_4;
  logic        above_floor_4;

  always_ff @(posedge clk) begin
    mantissa_4    <= normalized_3[39:24];
    right_4       <= 6'd39 - leading_zeros;
    above_floor_4 <= energy_3 >= floor_energy;
  end

  // Noise ratio numerator dn = (D << s) >> 20
  logic signed [60:0] excess_shifted_4;
  logic               valid_5;
  logic               included_5;
  logic [5:0]         right_5;
  logic               nonpositive_5;
  logic               overflow_5;
  logic [21:0]        excess_norm_5;

  assign excess_shifted_4 = $signed({excess_4, 19'd0}) >>> right_4;

  always_ff @(posedge clk) begin
    if (clear)
      valid_5 <= 1'b0;
    else
      valid_5 <= valid_4;
    included_5    <= included_4 & ~fit_failed & above_floor_4;
    right_5       <= right_4;
    nonpositive_5 <= excess_4[41] || excess_4 == 42'sd0;
    overflow_5    <= excess_shifted_4[60:22] != 39'd0;
    excess_norm_5 <= excess_shifted_4[21:0];
  end

  // ---------------------------------------------------------------------------
  // Reciprocal and alignment with the rotation
  // ---------------------------------------------------------------------------

  logic [16:0] reciprocal_12;

  tile_reciprocal u_reciprocal (
    .clk        (clk),
    .mantissa   (mantissa_4),
    .reciprocal (reciprocal_12)
  );

  localparam int DELAY = 7;

  logic        delay_valid       [DELAY];
  logic        delay_included    [DELAY];
  logic [5:0]  delay_right       [DELAY];
  logic        delay_nonpositive [DELAY];
  logic        delay_overflow    [DELAY];
  logic [21:0] delay_excess      [DELAY];

  always_ff @(posedge clk) begin
    if (clear)
      delay_valid[0] <= 1'b0;
    else
      delay_valid[0] <= valid_5;
    delay_included[0]    <= included_5;
    delay_right[0]       <= right_5;
    delay_nonpositive[0] <= nonpositive_5;
    delay_overflow[0]    <= overflow_5;
    delay_excess[0]      <= excess_norm_5;
    for (int d = 1; d < DELAY; d++) begin
      if (clear)
        delay_valid[d] <= 1'b0;
      else
        delay_valid[d] <= delay_valid[d-1];
      delay_included[d]    <= delay_included[d-1];
      delay_right[d]       <= delay_right[d-1];
      delay_nonpositive[d] <= delay_nonpositive[d-1];
      delay_overflow[d]    <= delay_overflow[d-1];
      delay_excess[d]      <= delay_excess[d-1];
    end
  end

  // Rotated response, with -Y formed on the way
  localparam int ROTATED_DELAY = 5;

  logic signed [24:0] delay_x [ROTATED_DELAY];
  logic signed [24:0] delay_y [ROTATED_DELAY];

  always_ff @(posedge clk) begin
    delay_x[0] <= 25'(rotated_x_7);
    delay_y[0] <= -25'(rotated_y_7);
    for (int d = 1; d < ROTATED_DELAY; d++) begin
      delay_x[d] <= delay_x[d-1];
      delay_y[d] <= delay_y[d-1];
    end
  end

  // Pass 1 forms k u on the same products. Pass 3 scales its coefficients
  // on them and on the rounding, with the gain in place of the reciprocal
  // and a shift fixed for the pass.
  logic               valid_12;
  logic               included_12;
  logic signed [24:0] x_12;
  logic signed [24:0] y_12;
  logic        [16:0] factor_12;
  logic        [5:0]  right_12;

  assign valid_12    = delay_valid[DELAY-1];
  assign included_12 = delay_included[DELAY-1];
  assign x_12        = scaling ? 25'(scale_i) : rotate ? delay_x[ROTATED_DELAY-1] : 25'(fit_u);
  assign y_12        = scaling ? 25'(scale_q) : delay_y[ROTATED_DELAY-1];
  assign factor_12   = scaling ? gain : rotate ? reciprocal_12 : {5'd0, fit_index};
  assign right_12    = scaling ? 6'd35 - {1'b0, gain_shift} : delay_right[DELAY-1];

  // ---------------------------------------------------------------------------
  // Products with the reciprocal
  // ---------------------------------------------------------------------------

  logic               valid_13;
  logic               included_13;
  logic [5:0]         right_13;
  logic               nonpositive_13;
  logic               overflow_13;
  logic signed [34:0] x_low_13;
  logic signed [33:0] x_high_13;
  logic signed [34:0] y_low_13;
  logic signed [33:0] y_high_13;
  logic [30:0]        excess_low_13;
  logic [29:0]        excess_high_13;

  always_ff @(posedge clk) begin
    if (clear)
      valid_13 <= 1'b0;
    else
      valid_13 <= valid_12;
    included_13    <= included_12;
    nonpositive_13 <= delay_nonpositive[DELAY-1];
    overflow_13    <= delay_overflow[DELAY-1];
    excess_low_13  <= delay_excess[DELAY-1] * reciprocal_12[8:0];
    excess_high_13 <= delay_excess[DELAY-1] * reciprocal_12[16:9];
  end

  always_ff @(posedge product_clk) begin
    right_13  <= right_12;
    x_low_13  <= x_12 * $signed({1'b0, factor_12[8:0]});
    x_high_13 <= x_12 * $signed({1'b0, factor_12[16:9]});
    y_low_13  <= y_12 * $signed({1'b0, factor_12[8:0]});
    y_high_13 <= y_12 * $signed({1'b0, factor_12[16:9]});
  end

  logic               valid_14;
  logic               included_14;
  logic [5:0]         right_14;
  logic               nonpositive_14;
  logic               overflow_14;
  logic signed [41:0] x_product_14;
  logic signed [41:0] y_product_14;
  logic [38:0]        excess_product_14;

  always_ff @(posedge clk) begin
    if (clear)
      valid_14 <= 1'b0;
    else
      valid_14 <= valid_13;
    included_14       <= included_13;
    nonpositive_14    <= nonpositive_13;
    overflow_14       <= overflow_13;
    excess_product_14 <= {8'd0, excess_low_13} + {excess_high_13, 9'd0};
  end

  always_ff @(posedge product_clk) begin
    right_14     <= right_13;
    x_product_14 <= 42'(x_low_13) + {x_high_13[32:0], 9'd0};
    y_product_14 <= 42'(y_low_13) + {y_high_13[32:0], 9'd0};
  end

  assign fit_product = x_product_14[31:0];

  // ---------------------------------------------------------------------------
  // Rounding shift and saturation
  // ---------------------------------------------------------------------------

  // rnd(v, 29 - s) is taken as (((v << 11) >> t) + 1) >> 1 with t = 39 - s,
  // and rnd(v, 25 - e2/2) of pass 3 with t = 35 - e2/2. For t <= 10 the added
  // half lies below every set bit, as a left shift needs.
  logic signed [51:0] x_right_14;
  logic signed [51:0] y_right_14;
  logic [39:0]        ratio_sum_14;
  logic [17:0]        ratio_14;
  logic signed [23:0] coefficient_x_14;
  logic signed [23:0] coefficient_y_14;
  logic        [15:0] noise_ratio_14;

  assign x_right_14   = $signed({x_product_14[40:0], 11'd0}) >>> right_14;
  assign y_right_14   = $signed({y_product_14[40:0], 11'd0}) >>> right_14;
  assign ratio_sum_14 = {1'b0, excess_product_14} + 40'h100000;
  assign ratio_14     = ratio_sum_14[38:21];

  tile_round u_round_x (
    .word     (x_right_14[24:0]),
    .fits     (x_right_14[51:24] == {28{x_right_14[24]}}),
    .negative (x_right_14[51]),
    .result   (coefficient_x_14)
  );

  tile_round u_round_y (
    .word     (y_right_14[24:0]),
    .fits     (y_right_14[51:24] == {28{y_right_14[24]}}),
    .negative (y_right_14[51]),
    .result   (coefficient_y_14)
  );

  assign scaled_i = coefficient_x_14;
  assign scaled_q = coefficient_y_14;

  assign noise_ratio_14 = nonpositive_14 ? 16'd0
                        : (overflow_14 || ratio_14[17:16] != 2'd0) ? 16'hFFFF
                        : ratio_14[15:0];

  logic        valid_15;
  logic        odd_15;
  logic [63:0] slot_15;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_15 <= 1'b0;
      odd_15   <= 1'b1;
    end else begin
      valid_15 <= valid_14;
      if (valid_14)
        odd_15 <= ~odd_15;
    end
    slot_15 <= included_14 ? {noise_ratio_14, coefficient_y_14, coefficient_x_14} : {16'hFFFF, 48'd0};
  end

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  // The even slot waits in the low half of the write data, which the next
  // even slot replaces only after the write.
  always_ff @(posedge clk) begin
    if (clear) begin
      write_enable <= 1'b0;
      write_word   <= 11'h7FF;
    end else begin
      write_enable <= valid_15 & odd_15;
      if (valid_15 && odd_15)
        write_word <= write_word + 11'd1;
    end
    if (valid_15 && !odd_15)
      write_data[63:0] <= slot_15;
    if (valid_15 && odd_15)
      write_data[127:64] <= slot_15;
  end

  // ---------------------------------------------------------------------------
  // Energy of the coefficients
  // ---------------------------------------------------------------------------

  logic        [23:0] x_high_square_16;
  logic signed [24:0] x_cross_16;
  logic        [23:0] x_low_square_16;
  logic        [23:0] y_high_square_16;
  logic signed [24:0] y_cross_16;
  logic        [23:0] y_low_square_16;
  logic signed [23:0] x_15;
  logic signed [23:0] y_15;
  logic signed [11:0] x_high_15;
  logic signed [11:0] y_high_15;

  assign x_15      = slot_15[23:0];
  assign y_15      = slot_15[47:24];
  assign x_high_15 = x_15[23:12];
  assign y_high_15 = y_15[23:12];

  logic valid_16;
  logic valid_17;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_16 <= 1'b0;
      valid_17 <= 1'b0;
    end else begin
      valid_16 <= valid_15;
      valid_17 <= valid_16;
    end
  end

  always_ff @(posedge clk) begin
    x_high_square_16 <= 24'(x_high_15 * x_high_15);
    x_cross_16       <= x_high_15 * $signed({1'b0, x_15[11:0]});
    x_low_square_16  <= x_15[11:0] * x_15[11:0];
    y_high_square_16 <= 24'(y_high_15 * y_high_15);
    y_cross_16       <= y_high_15 * $signed({1'b0, y_15[11:0]});
    y_low_square_16  <= y_15[11:0] * y_15[11:0];
  end

  // Six partial products in one sum
  logic [48:0] square_17;

  always_ff @(posedge clk) begin
    square_17 <= 49'({x_high_square_16, x_low_square_16}) + 49'({y_high_square_16, y_low_square_16})
               + 49'({{11{x_cross_16[24]}}, x_cross_16, 13'd0}) + 49'({{11{y_cross_16[24]}}, y_cross_16, 13'd0});
  end

  tile_accumulator #(.WIDTH(59), .LOW(30)) u_energy (
    .clk    (clk),
    .clear  (clear),
    .addend (valid_17 ? {10'd0, square_17} : 59'd0),
    .total  (energy_sum)
  );

endmodule
