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
  output logic signed [19:0] product_u,
  output logic        [11:0] product_index,
  input  logic signed [31:0] product,
  output logic        [12:0] count,
  output logic        [22:0] sum_k,
  output logic        [34:0] sum_kk,
  output logic signed [31:0] sum_u,
  output logic signed [43:0] sum_ku,
  output logic        [35:0] sum_p
);

  logic        valid_1;
  logic        included_1;
  logic [11:0] phase_1;

  always_ff @(posedge clk) begin
    if (clear)
      valid_1 <= 1'b0;
    else
      valid_1 <= slot_valid;
    included_1 <= slot_included;
    phase_1    <= slot_phase;
  end

  // Phase times 260 for the prediction
  logic        valid_2;
  logic        included_2;
  logic [11:0] phase_2;
  logic [19:0] phase_260_2;

  always_ff @(posedge clk) begin
    if (clear)
      valid_2 <= 1'b0;
    else
      valid_2 <= valid_1;
    included_2  <= included_1;
    phase_2     <= phase_1;
    phase_260_2 <= {phase_1, 8'd0} + {6'd0, phase_1, 2'd0};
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

  // Index and its square, counted over every slot
  logic [11:0] index;
  logic [23:0] square;
  logic        take_4;
  logic        take_5;
  logic        take_6;

  always_ff @(posedge clk) begin
    if (clear) begin
      reference <= 28'd0;
      step      <= 24'd0;
      index     <= 12'd0;
      square    <= 24'd0;
      take_4    <= 1'b0;
      take_5    <= 1'b0;
      take_6    <= 1'b0;
    end else begin
      take_4 <= valid_3 & included_3;
      take_5 <= take_4;
      take_6 <= take_5;
      if (valid_3) begin
        index  <= index + 12'd1;
        square <= square + {11'd0, index, 1'b1};
      end
      if (valid_3 && !included_3) begin
        reference <= predicted;
      end else if (valid_3) begin
        reference <= {unwrapped, 8'd0};
        if (!first_3)
          step <= step + {{10{error_3[11]}}, error_3, 2'd0};
      end
    end
    product_u     <= unwrapped;
    product_index <= index;
  end

  // ---------------------------------------------------------------------------
  // Sums
  // ---------------------------------------------------------------------------

  // k u returns from the shared products two cycles after take_4.
  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 13'd0;
      sum_k <= 23'd0;
      sum_u <= 32'sd0;
    end else begin
      if (valid_3 && included_3) begin
        count <= count + 13'd1;
        sum_k <= sum_k + {11'd0, index};
      end
      if (take_4)
        sum_u <= sum_u + 32'(product_u);
    end
  end

  tile_accumulator #(.WIDTH(35), .LOW(20)) u_sum_kk (
    .clk    (clk),
    .clear  (clear),
    .addend (valid_3 && included_3 ? {11'd0, square} : 35'd0),
    .total  (sum_kk)
  );

  tile_accumulator #(.WIDTH(44), .LOW(22)) u_sum_ku (
    .clk    (clk),
    .clear  (clear),
    .addend (take_6 ? 44'(product) : 44'd0),
    .total  (sum_ku)
  );

  tile_accumulator #(.WIDTH(36), .LOW(20)) u_sum_p (
    .clk    (clk),
    .clear  (clear),
    .addend (power_valid && power_included ? {12'd0, power} : 36'd0),
    .total  (sum_p)
  );

endmodule
