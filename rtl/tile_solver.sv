// ===========================================================================
// tile_solver.sv   Sequential fit solve and energy normalization
// ===========================================================================

module tile_solver (
  input  logic               clk,
  input  logic               rst,
  input  logic               fit_start,
  input  logic               gain_start,
  input  logic        [4:0]  m_value,
  input  logic        [3:0]  floor_shift,
  input  logic        [12:0] count,
  input  logic        [22:0] sum_k,
  input  logic        [34:0] sum_kk,
  input  logic signed [31:0] sum_u,
  input  logic signed [43:0] sum_ku,
  input  logic        [35:0] sum_p,
  input  logic        [58:0] energy,
  output logic               busy,
  output logic               fit_done,
  output logic               fit_failed,
  output logic signed [24:0] slope,
  output logic        [23:0] intercept,
  output logic        [15:0] timing,
  output logic        [15:0] power,
  output logic        [39:0] floor_energy,
  output logic               gain_done,
  output logic        [16:0] gain,
  output logic        [4:0]  gain_shift
);

  typedef enum logic [4:0] {
    IDLE,
    PRODUCT_N,
    STORE_N,
    PRODUCT_K,
    MAGNITUDE,
    CHECK,
    DIVIDE,
    SLOPE,
    PRODUCT_SLOPE,
    OFFSET_MAGNITUDE,
    INTERCEPT_DIVIDE,
    FINISH_FIT,
    LEADING,
    NORMALIZE,
    ROOT,
    GAIN_LOAD,
    GAIN_DIVIDE,
    FINISH_GAIN
  } state_t;

  state_t      state;
  logic [5:0]  steps;

  // ---------------------------------------------------------------------------
  // Shift-add multiplier, two products at once
  // ---------------------------------------------------------------------------

  // A value P loaded into the high half ends as P + multiplicand x multiplier
  // after 23 steps, because the low half's initial bits only shift out. So
  // den, num and v = Su 4096 - slope Sk leave the multiplier without a
  // subtraction of their own.
  logic        [22:0] multiplier;
  logic signed [35:0] multiplicand_a;
  logic signed [43:0] multiplicand_b;
  logic signed [48:0] high_a;
  logic        [22:0] low_a;
  logic signed [56:0] high_b;
  logic        [22:0] low_b;
  logic signed [49:0] sum_a;
  logic signed [57:0] sum_b;
  logic               multiplying;

  assign sum_a       = 50'(high_a) + (multiplier[0] ? 50'(multiplicand_a) : 50'sd0);
  assign sum_b       = 58'(high_b) + (multiplier[0] ? 58'(multiplicand_b) : 58'sd0);
  assign multiplying = state == PRODUCT_N || state == PRODUCT_K || state == PRODUCT_SLOPE
                    || (state == INTERCEPT_DIVIDE && steps != 6'd0);

  // ---------------------------------------------------------------------------
  // Wide restoring divider
  // ---------------------------------------------------------------------------

  logic        [47:0] denominator;
  logic signed [56:0] numerator;
  logic        [56:0] numerator_magnitude;
  logic               numerator_negative;
  logic               saturated;
  logic        [46:0] remainder;
  logic        [11:0] dividend_bits;
  logic        [23:0] quotient;
  logic        [48:0] trial;
  logic        [23:0] slope_magnitude;
  logic signed [24:0] slope_negated;
  logic signed [48:0] offset;
  logic               offset_negative;

  assign denominator         = {high_a[24:0], low_a};
  assign numerator           = {high_b[33:0], low_b};
  assign offset              = {high_a[25:0], low_a};
  assign numerator_magnitude = numerator[56] ? 57'(-numerator) : 57'(numerator);
  assign trial               = {1'b0, remainder, dividend_bits[11]} - {1'b0, denominator};
  assign slope_magnitude     = saturated ? 24'hFFFFFF : quotient;
  assign slope_negated       = -$signed({1'b0, slope_magnitude});

  // ---------------------------------------------------------------------------
  // Narrow restoring divider for power, intercept and gain
  // ---------------------------------------------------------------------------

  logic        [19:0] narrow_remainder;
  logic        [19:0] narrow_divisor;
  logic        [47:0] narrow_bits;
  logic        [23:0] narrow_quotient;
  logic        [5:0]  narrow_steps;
  logic               narrow_run;
  logic        [21:0] narrow_trial;
  logic        [16:0] power_product;
  logic        [19:0] power_divisor;
  logic               power_saturated;

  assign narrow_trial  = {1'b0, narrow_remainder, narrow_bits[47]} - {2'b00, narrow_divisor};
  assign power_product = count * m_value;
  assign power_divisor = {power_product, 3'd0};

  // ---------------------------------------------------------------------------
  // Equalize floor (M M power) << (15 - f)
  // ---------------------------------------------------------------------------

  // The product runs on the multiplier beside the intercept division and
  // stays in its registers through pass 2, until the next fit.
  logic [15:0] power_value;
  logic [9:0]  m_square;
  logic [23:0] floor_factor;

  assign power_value  = power_saturated ? 16'hFFFF : narrow_quotient[15:0];
  assign m_square     = m_value * m_value;
  assign floor_factor = {15'd0, m_square[8:0]} << (4'd15 - floor_shift);
  assign floor_energy = {high_a[23:0], low_a[22:7]};

  // ---------------------------------------------------------------------------
  // Square root and leading zeros
  // ---------------------------------------------------------------------------

  logic [31:0] root_bits;
  logic [15:0] root;
  logic [17:0] root_remainder;
  logic [20:0] root_trial;
  logic [5:0]  leading_zeros;
  logic [63:0] normalized;
  logic        energy_zero;

  assign root_trial = {1'b0, root_remainder, root_bits[31:30]} - {3'd0, root, 2'b01};
  assign normalized = {5'd0, energy} << {gain_shift, 1'b0};

  always_comb begin
    leading_zeros = 6'd0;
    for (int b = 0; b < 59; b++)
      if (energy[b])
        leading_zeros = 6'(63 - b);
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      fit_done   <= 1'b0;
      gain_done  <= 1'b0;
      narrow_run <= 1'b0;
    end else begin
      fit_done  <= 1'b0;
      gain_done <= 1'b0;

      if (narrow_run) begin
        narrow_steps <= narrow_steps - 6'd1;
        if (narrow_steps == 6'd0)
          narrow_run <= 1'b0;
      end

      case (state)
        IDLE: begin
          if (fit_start) begin
            steps        <= 6'd12;
            narrow_steps <= 6'd15;
            narrow_run   <= 1'b1;
            state        <= count < 13'd2 ? FINISH_FIT : PRODUCT_N;
          end else if (gain_start) begin
            state <= LEADING;
          end
        end

        PRODUCT_N, PRODUCT_K, PRODUCT_SLOPE: begin
          steps <= steps - 6'd1;
          if (steps == 6'd0)
            state <= state == PRODUCT_N ? STORE_N : (state == PRODUCT_K ? MAGNITUDE : OFFSET_MAGNITUDE);
        end

        STORE_N: begin
          steps <= 6'd22;
          state <= PRODUCT_K;
        end

        MAGNITUDE: state <= CHECK;

        CHECK: begin
          steps <= 6'd23;
          state <= DIVIDE;
        end

        DIVIDE: begin
          steps <= steps - 6'd1;
          if (steps == 6'd0)
            state <= SLOPE;
        end

        SLOPE: begin
          steps <= 6'd22;
          state <= PRODUCT_SLOPE;
        end

        OFFSET_MAGNITUDE: begin
          steps        <= 6'd16;
          narrow_steps <= 6'd47;
          narrow_run   <= 1'b1;
          state        <= INTERCEPT_DIVIDE;
        end

        INTERCEPT_DIVIDE: begin
          if (steps != 6'd0)
            steps <= steps - 6'd1;
          if (narrow_steps == 6'd0)
            state <= FINISH_FIT;
        end

        FINISH_FIT: begin
          fit_done <= 1'b1;
          state    <= IDLE;
        end

        LEADING: state <= NORMALIZE;

        NORMALIZE: begin
          steps <= 6'd15;
          state <= ROOT;
        end

        ROOT: begin
          steps <= steps - 6'd1;
          if (steps == 6'd0)
            state <= GAIN_LOAD;
        end

        GAIN_LOAD: begin
          narrow_steps <= 6'd16;
          narrow_run   <= 1'b1;
          state        <= GAIN_DIVIDE;
        end

        GAIN_DIVIDE: begin
          if (narrow_steps == 6'd0)
            state <= FINISH_GAIN;
        end

        FINISH_GAIN: begin
          gain_done <= 1'b1;
          state     <= IDLE;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Datapath
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    // Multiplier and narrow divider steps
    if (multiplying) begin
      high_a     <= sum_a[49:1];
      low_a      <= {sum_a[0], low_a[22:1]};
      high_b     <= sum_b[57:1];
      low_b      <= {sum_b[0], low_b[22:1]};
      multiplier <= {1'b0, multiplier[22:1]};
    end
    if (narrow_run) begin
      narrow_remainder <= narrow_trial[21] ? {narrow_remainder[18:0], narrow_bits[47]} : narrow_trial[19:0];
      narrow_quotient  <= {narrow_quotient[22:0], ~narrow_trial[21]};
      narrow_bits      <= {narrow_bits[46:0], 1'b0};
    end

    case (state)
      IDLE: begin
        if (fit_start) begin
          fit_failed       <= count < 13'd2;
          multiplier       <= {10'd0, count};
          multiplicand_a   <= {1'b0, sum_kk};
          multiplicand_b   <= sum_ku;
          high_a           <= 49'sd0;
          high_b           <= 57'sd0;
          narrow_remainder <= sum_p[35:16];
          narrow_divisor   <= power_divisor;
          narrow_bits      <= {sum_p[15:0], 32'd0};
          power_saturated  <= sum_p[35:16] >= power_divisor;
        end
      end

      STORE_N: begin
        multiplier     <= sum_k;
        multiplicand_a <= -36'(sum_k);
        multiplicand_b <= -44'(sum_u);
        high_a         <= {high_a[35:0], low_a[22:10]};
        high_b         <= {high_b[43:0], low_b[22:10]};
      end

      MAGNITUDE: begin
        numerator_negative <= numerator[56];
        remainder          <= {2'd0, numerator_magnitude[56:12]};
        dividend_bits      <= numerator_magnitude[11:0];
      end

      CHECK: begin
        saturated <= {3'd0, remainder[44:0]} >= denominator;
      end

      DIVIDE: begin
        remainder     <= trial[48] ? {remainder[45:0], dividend_bits[11]} : trial[46:0];
        quotient      <= {quotient[22:0], ~trial[48]};
        dividend_bits <= {dividend_bits[10:0], 1'b0};
      end

      SLOPE: begin
        slope          <= numerator_negative ? slope_negated : $signed({1'b0, slope_magnitude});
        multiplier     <= sum_k;
        multiplicand_a <= numerator_negative ? 36'(slope_magnitude) : 36'(slope_negated);
        high_a         <= {{5{sum_u[31]}}, sum_u, 12'd0};
      end

      OFFSET_MAGNITUDE: begin
        power            <= power_value;
        multiplier       <= {7'd0, power_value};
        multiplicand_a   <= {12'd0, floor_factor};
        high_a           <= 49'sd0;
        offset_negative  <= offset[48];
        narrow_remainder <= 20'd0;
        narrow_divisor   <= {7'd0, count};
        narrow_bits      <= offset[48] ? 48'(-offset) : 48'(offset);
      end

      FINISH_FIT: begin
        if (fit_failed) begin
          slope     <= 25'sd0;
          intercept <= 24'd0;
          timing    <= 16'd0;
          power     <= 16'd0;
        end else begin
          intercept <= offset_negative ? -narrow_quotient : narrow_quotient;
          if (slope > 25'sd524287)
            timing <= 16'h7FFF;
          else if (slope < -25'sd524288)
            timing <= 16'h8000;
          else
            timing <= slope[19:4];
        end
      end

      LEADING: begin
        gain_shift  <= leading_zeros[5:1];
        energy_zero <= energy == 59'd0;
      end

      NORMALIZE: begin
        root_bits      <= normalized[63:32];
        root           <= 16'd0;
        root_remainder <= 18'd0;
      end

      ROOT: begin
        root_remainder <= root_trial[20] ? {root_remainder[15:0], root_bits[31:30]} : root_trial[17:0];
        root           <= {root[14:0], ~root_trial[20]};
        root_bits      <= {root_bits[29:0], 2'd0};
      end

      GAIN_LOAD: begin
        narrow_remainder <= 20'h04000;
        narrow_divisor   <= {4'd0, root};
        narrow_bits      <= 48'd0;
      end

      FINISH_GAIN: begin
        gain <= energy_zero ? 17'd0 : narrow_quotient[16:0];
      end

      default: ;
    endcase
  end

  assign busy = state != IDLE;

endmodule
