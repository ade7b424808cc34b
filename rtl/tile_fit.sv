// ===========================================================================
// tile_fit.sv   Pass 1: phase unwrap and least-squares sums
// ===========================================================================

module tile_fit (
  input  logic               clk,
  input  logic               clear,
  input  logic               power_valid,
  input  logic               power_included,
  input  logic        [23:0] power,
  input  logic               slot_valid,
  input  logic               slot_included,
  input  logic        [11:0] slot_phase,
  output logic        [12:0] count,
  output logic        [22:0] sum_k,
  output logic        [34:0] sum_kk,
  output logic signed [31:0] sum_u,
  output logic signed [43:0] sum_ku,
  output logic        [35:0] sum_p
);

  // Index and its square
  logic [11:0] next_index;
  logic [23:0] next_square;
  logic        valid_1;
  logic        included_1;
  logic [11:0] phase_1;
  logic [11:0] index_1;
  logic [23:0] square_1;

  always_ff @(posedge clk) begin
    if (clear) begin
      next_index  <= 12'd0;
      next_square <= 24'd0;
      valid_1     <= 1'b0;
    end else begin
      valid_1 <= slot_valid;
      if (slot_valid) begin
        next_index  <= next_index + 12'd1;
        next_square <= next_square + {11'd0, next_index, 1'b1};
      end
    end
    included_1 <= slot_included;
    phase_1    <= slot_phase;
    index_1    <= next_index;
    square_1   <= next_square;
  end

  // Phase times 260 for the prediction
  logic        valid_2;
  logic        included_2;
  logic [11:0] phase_2;
  logic [19:0] phase_260_2;
  logic [11:0] index_2;
  logic [23:0] square_2;

  always_ff @(posedge clk) begin
    if (clear)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    included_2  <= included_1;
    phase_2     <= phase_1;
    phase_260_2 <= {phase_1, 8'd0} + {6'd0, phase_1, 2'd0};
    index_2     <= index_1;
    square_2    <= square_1;
  end

  // ---------------------------------------------------------------------------
  // Unwrap, low 20 bits
  // ---------------------------------------------------------------------------

  // The loop holds the prediction and step modulo 2^20. The error e and the
  // turn correction J follow from the low bits alone, so the loop closes with
  // one add per candidate and a select on J.
  logic [19:0] predicted_low;
  logic [19:0] step_low;
  logic        first;
  logic [12:0] difference;
  logic        turn_up;
  logic        turn_down;
  logic [19:0] predicted_times_4;
  logic [19:0] step_keep;
  logic [19:0] step_up;
  logic [19:0] step_down;
  logic [19:0] predicted_keep;
  logic [19:0] predicted_up;
  logic [19:0] predicted_down;

  assign difference        = {1'b0, phase_2} - {1'b0, predicted_low[19:8]};
  assign turn_up           = difference[12] & ~difference[11];
  assign turn_down         = ~difference[12] & difference[11];
  assign predicted_times_4 = {6'd0, predicted_low[19:8], 2'd0};
  assign step_keep         = step_low + {6'd0, phase_2, 2'd0} - predicted_times_4;
  assign step_up           = step_low + {6'd0, phase_2, 2'd0} - predicted_times_4 + 20'h04000;
  assign step_down         = step_low + {6'd0, phase_2, 2'd0} - predicted_times_4 - 20'h04000;
  assign predicted_keep    = phase_260_2 + step_low - predicted_times_4;
  assign predicted_up      = phase_260_2 + step_low - predicted_times_4 + 20'h04000;
  assign predicted_down    = phase_260_2 + step_low - predicted_times_4 - 20'h04000;

  logic              valid_3;
  logic              included_3;
  logic              first_3;
  logic signed [11:0] error_3;
  logic              turn_up_3;
  logic              turn_down_3;
  logic [11:0]       phase_3;
  logic [11:0]       index_3;
  logic [23:0]       square_3;

  always_ff @(posedge clk) begin
    if (clear) begin
      predicted_low <= 20'd0;
      step_low      <= 20'd0;
      first         <= 1'b1;
      valid_3       <= 1'b0;
    end else begin
      valid_3 <= valid_2;
      if (valid_2 && !included_2) begin
        predicted_low <= predicted_low + step_low;
      end else if (valid_2 && first) begin
        predicted_low <= {phase_2, 8'd0} + step_low;
        first         <= 1'b0;
      end else if (valid_2) begin
        predicted_low <= turn_up ? predicted_up : (turn_down ? predicted_down : predicted_keep);
        step_low      <= turn_up ? step_up : (turn_down ? step_down : step_keep);
      end
    end
    included_3  <= included_2;
    first_3     <= first;
    error_3     <= difference[11:0];
    turn_up_3   <= turn_up;
    turn_down_3 <= turn_down;
    phase_3     <= phase_2;
    index_3     <= index_2;
    square_3    <= square_2;
  end

  // ---------------------------------------------------------------------------
  // Unwrap, full width
  // ---------------------------------------------------------------------------

  logic        [27:0] reference;
  logic        [23:0] step;
  logic        [27:0] predicted;
  logic        [7:0]  turned_high;
  logic        [27:0] turn;
  logic        [19:0] unwrapped;

  assign turn             = turn_up_3 ? 28'h0100000 : (turn_down_3 ? 28'hFF00000 : 28'd0);
  assign predicted        = reference + {{4{step[23]}}, step};
  assign turned_high      = 8'((reference + {{4{step[23]}}, step} + turn) >> 20);
  assign unwrapped        = first_3 ? {{8{phase_3[11]}}, phase_3} : {turned_high, phase_3};

  logic               take_4;
  logic signed [19:0] u_4;
  logic        [11:0] index_4;
  logic        [23:0] square_4;

  always_ff @(posedge clk) begin
    if (clear) begin
      reference <= 28'd0;
      step      <= 24'd0;
      take_4    <= 1'b0;
    end else begin
      take_4 <= valid_3 & included_3;
      if (valid_3 && !included_3) begin
        reference <= predicted;
      end else if (valid_3) begin
        reference <= {unwrapped, 8'd0};
        if (!first_3)
          step <= step + {{10{error_3[11]}}, error_3, 2'd0};
      end
    end
    u_4      <= unwrapped;
    index_4  <= index_3;
    square_4 <= square_3;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  // k u in two partial products
  logic               take_5;
  logic signed [19:0] u_5;
  logic        [11:0] index_5;
  logic        [23:0] square_5;
  logic signed [25:0] product_low_5;
  logic signed [25:0] product_high_5;

  always_ff @(posedge clk) begin
    if (clear)
      take_5 <= 1'b0;
    else
      take_5 <= take_4;
    u_5            <= u_4;
    index_5        <= index_4;
    square_5       <= square_4;
    product_low_5  <= u_4 * $signed({1'b0, index_4[5:0]});
    product_high_5 <= u_4 * $signed({1'b0, index_4[11:6]});
  end

  logic               take_6;
  logic signed [19:0] u_6;
  logic        [11:0] index_6;
  logic        [23:0] square_6;
  logic signed [31:0] product_6;

  always_ff @(posedge clk) begin
    if (clear)
      take_6 <= 1'b0;
    else
      take_6 <= take_5;
    u_6       <= u_5;
    index_6   <= index_5;
    square_6  <= square_5;
    product_6 <= 32'(product_low_5) + {product_high_5, 6'd0};
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 13'd0;
      sum_k <= 23'd0;
      sum_u <= 32'sd0;
    end else if (take_6) begin
      count <= count + 13'd1;
      sum_k <= sum_k + {11'd0, index_6};
      sum_u <= sum_u + 32'(u_6);
    end
  end

  tile_accumulator #(.WIDTH(35), .LOW(20)) u_sum_kk (
    .clk    (clk),
    .clear  (clear),
    .addend (take_6 ? {11'd0, square_6} : 35'd0),
    .total  (sum_kk)
  );

  tile_accumulator #(.WIDTH(44), .LOW(22)) u_sum_ku (
    .clk    (clk),
    .clear  (clear),
    .addend (take_6 ? 44'(product_6) : 44'd0),
    .total  (sum_ku)
  );

  tile_accumulator #(.WIDTH(36), .LOW(20)) u_sum_p (
    .clk    (clk),
    .clear  (clear),
    .addend (power_valid && power_included ? {12'd0, power} : 36'd0),
    .total  (sum_p)
  );

endmodule
