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
  input  logic        [39:0] energy_2,
  input  logic               valid_3,
  input  logic               included_3,
  input  logic signed [41:0] excess_3,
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
  logic [39:0] normalized_2;

  always_comb begin
    leading_zeros = 6'd0;
    for (int b = 0; b < 40; b++)
      if (energy_2[b])
        leading_zeros = 6'(39 - b);
  end

  assign normalized_2 = energy_2 << leading_zeros;

  // (E << f) >= (M M power) << 15 is E >= (M M power) << (15 - f), exactly.
  logic [15:0] mantissa_3;
  logic [5:0]  right_3;
  logic        above_floor_3;

  always_ff @(posedge clk) begin
    mantissa_3    <= normalized_2[39:24];
    right_3       <= 6'd39 - leading_zeros;
    above_floor_3 <= energy_2 >= floor_energy;
  end

  // Noise ratio numerator dn = (D << s) >> 20. Its overflow, dn >= 2^22,
  // is a set bit of D at t + 3 or above, found without the upper shifter
  // bits. It matters only for a positive D.
  logic [60:0]        excess_shifted_3;
  logic [41:0]        excess_mask_3;
  logic               valid_4;
  logic               included_4;
  logic [5:0]         right_4;
  logic               nonpositive_4;
  logic               overflow_4;
  logic [21:0]        excess_norm_4;

  assign excess_shifted_3 = {excess_3, 19'd0} >> right_3;

  assign excess_mask_3    = {42{1'b1}} << (right_3 + 6'd3);

  always_ff @(posedge clk) begin
    if (clear)
      valid_4 <= 1'b0;
    else
      valid_4 <= valid_3;
    included_4    <= included_3 & ~fit_failed & above_floor_3;
    right_4       <= right_3;
    nonpositive_4 <= excess_3[41] || excess_3 == 42'sd0;
    overflow_4    <= (excess_3 & excess_mask_3) != 42'd0;
    excess_norm_4 <= excess_shifted_3[21:0];
  end

  // ---------------------------------------------------------------------------
  // Reciprocal and alignment with the rotation
  // ---------------------------------------------------------------------------

  logic [16:0] reciprocal_11;

  tile_reciprocal u_reciprocal (
    .clk        (clk),
    .mantissa   (mantissa_3),
    .reciprocal (reciprocal_11)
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
      delay_valid[0] <= valid_4;
    delay_included[0]    <= included_4;
    delay_right[0]       <= right_4;
    delay_nonpositive[0] <= nonpositive_4;
    delay_overflow[0]    <= overflow_4;
    delay_excess[0]      <= excess_norm_4;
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
  localparam int ROTATED_DELAY = 4;

  logic signed [23:0] delay_x [ROTATED_DELAY];
  logic signed [24:0] delay_y [ROTATED_DELAY];

  always_ff @(posedge clk) begin
    delay_x[0] <= rotated_x_7;
    delay_y[0] <= -25'(rotated_y_7);
    for (int d = 1; d < ROTATED_DELAY; d++) begin
      delay_x[d] <= delay_x[d-1];
      delay_y[d] <= delay_y[d-1];
    end
  end

  // Pass 1 forms k u on the same products. Pass 3 scales its coefficients
  // on them and on the rounding, with the gain in place of the reciprocal
  // and a shift fixed for the pass.
  logic               valid_11;
  logic               included_11;
  logic signed [24:0] x_11;
  logic signed [24:0] y_11;
  logic        [16:0] factor_11;
  logic        [5:0]  right_11;

  assign valid_11    = delay_valid[DELAY-1];
  assign included_11 = delay_included[DELAY-1];
  assign x_11        = scaling ? 25'(scale_i) : rotate ? 25'(delay_x[ROTATED_DELAY-1]) : 25'(fit_u);
  assign y_11        = scaling ? 25'(scale_q) : delay_y[ROTATED_DELAY-1];
  assign factor_11   = scaling ? gain : rotate ? reciprocal_11 : {5'd0, fit_index};
  assign right_11    = scaling ? 6'd35 - {1'b0, gain_shift} : delay_right[DELAY-1];

  // ---------------------------------------------------------------------------
  // Products with the reciprocal
  // ---------------------------------------------------------------------------

  logic               valid_12;
  logic               included_12;
  logic [5:0]         right_12;
  logic               nonpositive_12;
  logic               overflow_12;
  logic signed [32:0] x_low_12;
  logic signed [32:0] x_high_12;
  logic signed [32:0] y_low_12;
  logic signed [32:0] y_high_12;
  logic [30:0]        excess_low_11;
  logic [21:0]        excess_low_12;
  logic [29:0]        excess_high_12;

  // The low product's bits 8:0 reach only the unused low bits of the sum.
  assign excess_low_11 = delay_excess[DELAY-1] * reciprocal_11[8:0];

  always_ff @(posedge clk) begin
    if (clear)
      valid_12 <= 1'b0;
    else
      valid_12 <= valid_11;
    included_12    <= included_11;
    nonpositive_12 <= delay_nonpositive[DELAY-1];
    overflow_12    <= delay_overflow[DELAY-1];
    excess_low_12  <= excess_low_11[30:9];
    excess_high_12 <= delay_excess[DELAY-1] * reciprocal_11[16:9];
  end

  always_ff @(posedge product_clk) begin
    right_12  <= right_11;
    x_low_12  <= x_11 * $signed({1'b0, factor_11[8:0]});
    x_high_12 <= x_11 * $signed({1'b0, factor_11[16:9]});
    y_low_12  <= y_11 * $signed({1'b0, factor_11[8:0]});
    y_high_12 <= y_11 * $signed({1'b0, factor_11[16:9]});
  end

  logic               valid_13;
  logic               included_13;
  logic [5:0]         right_13;
  logic               nonpositive_13;
  logic               overflow_13;
  logic signed [40:0] x_product_13;
  logic signed [40:0] y_product_13;
  logic [29:0]        excess_sum_12;
  logic [18:0]        excess_product_13;

  // Bits 38:20 of dn rm, all that the rounded ratio takes
  assign excess_sum_12 = {8'd0, excess_low_12} + excess_high_12;

  always_ff @(posedge clk) begin
    if (clear)
      valid_13 <= 1'b0;
    else
      valid_13 <= valid_12;
    included_13       <= included_12;
    nonpositive_13    <= nonpositive_12;
    overflow_13       <= overflow_12;
    excess_product_13 <= excess_sum_12[29:11];
  end

  always_ff @(posedge product_clk) begin
    right_13     <= right_12;
    x_product_13 <= 41'(x_low_12) + {x_high_12[31:0], 9'd0};
    y_product_13 <= 41'(y_low_12) + {y_high_12[31:0], 9'd0};
  end

  assign fit_product = x_product_13[31:0];

  // ---------------------------------------------------------------------------
  // Rounding shift and saturation
  // ---------------------------------------------------------------------------

  // rnd(v, 29 - s) is taken as (((v << 11) >> t) + 1) >> 1 with t = 39 - s,
  // and rnd(v, 25 - e2/2) of pass 3 with t = 35 - e2/2. For t <= 10 the added
  // half lies below every set bit, as a left shift needs. The result fits
  // when the product's bits from 13 + t up all equal its sign.
  logic signed [51:0] x_right_13;
  logic signed [51:0] y_right_13;
  logic        [40:0] fits_mask_13;
  logic               x_fits_13;
  logic               y_fits_13;
  logic [19:0]        ratio_sum_13;
  logic [17:0]        ratio_13;
  logic signed [23:0] coefficient_x_13;
  logic signed [23:0] coefficient_y_13;
  logic        [15:0] noise_ratio_13;

  assign x_right_13   = $signed({x_product_13[40:0], 11'd0}) >>> right_13;
  assign y_right_13   = $signed({y_product_13[40:0], 11'd0}) >>> right_13;
  assign fits_mask_13 = {41{1'b1}} << (right_13 + 6'd13);
  assign x_fits_13    = ((x_product_13[40:0] ^ {41{x_product_13[40]}}) & fits_mask_13) == 41'd0;
  assign y_fits_13    = ((y_product_13[40:0] ^ {41{y_product_13[40]}}) & fits_mask_13) == 41'd0;
  assign ratio_sum_13 = {1'b0, excess_product_13} + 20'd1;
  assign ratio_13     = ratio_sum_13[18:1];

  tile_round u_round_x (
    .word     (x_right_13[24:0]),
    .fits     (x_fits_13),
    .negative (x_right_13[51]),
    .result   (coefficient_x_13)
  );

  tile_round u_round_y (
    .word     (y_right_13[24:0]),
    .fits     (y_fits_13),
    .negative (y_right_13[51]),
    .result   (coefficient_y_13)
  );

  assign scaled_i = coefficient_x_13;
  assign scaled_q = coefficient_y_13;

  assign noise_ratio_13 = nonpositive_13 ? 16'd0
                        : (overflow_13 || ratio_13[17:16] != 2'd0) ? 16'hFFFF
                        : ratio_13[15:0];

  logic [63:0] slot_13;

  assign slot_13 = included_13 ? {noise_ratio_13, coefficient_y_13, coefficient_x_13} : {16'hFFFF, 48'd0};

  // ---------------------------------------------------------------------------
  // Write back
  // ---------------------------------------------------------------------------

  // Each slot goes straight into its half of the write data. The even half
  // is replaced by the next even slot only after the write.
  logic valid_14;
  logic odd_13;

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_14     <= 1'b0;
      odd_13       <= 1'b0;
      write_enable <= 1'b0;
      write_word   <= 11'h7FF;
    end else begin
      valid_14     <= valid_13;
      write_enable <= valid_13 & odd_13;
      if (valid_13)
        odd_13 <= ~odd_13;
      if (valid_13 && odd_13)
        write_word <= write_word + 11'd1;
    end
    if (valid_13 && !odd_13)
      write_data[63:0] <= slot_13;
    if (valid_13 && odd_13)
      write_data[127:64] <= slot_13;
  end

  // ---------------------------------------------------------------------------
  // Energy of the coefficients
  // ---------------------------------------------------------------------------

  // The slot loaded last is even while odd_13 stands at 1.
  logic signed [23:0] x_14;
  logic signed [23:0] y_14;
  logic        [45:0] x_square_15;
  logic        [45:0] y_square_15;
  logic        [46:0] square_16;
  logic               valid_15;
  logic               valid_16;

  assign x_14 = odd_13 ? write_data[23:0] : write_data[87:64];
  assign y_14 = odd_13 ? write_data[47:24] : write_data[111:88];

  always_ff @(posedge clk) begin
    if (clear) begin
      valid_15 <= 1'b0;
      valid_16 <= 1'b0;
    end else begin
      valid_15 <= valid_14;
      valid_16 <= valid_15;
    end
    x_square_15 <= 46'(x_14 * x_14);
    y_square_15 <= 46'(y_14 * y_14);
    square_16   <= {1'b0, x_square_15} + {1'b0, y_square_15};
  end

  tile_accumulator #(.WIDTH(59), .LOW(30)) u_energy (
    .clk    (clk),
    .clear  (clear),
    .addend (valid_16 ? {12'd0, square_16} : 59'd0),
    .total  (energy_sum)
  );

endmodule
