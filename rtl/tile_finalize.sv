// ===========================================================================
// tile_finalize.sv   Fit, equalize and output passes of one tile
// ===========================================================================

module tile_finalize (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         start,
  input  logic         n4k,
  input  logic [4:0]   m_value,
  input  logic [7:0]   theta,
  input  logic [3:0]   floor_shift,
  input  logic [15:0]  sequence_number,
  output logic         busy,
  output logic [2:0]   pass_state,
  output logic         done,
  output logic         bank_rd_en,
  output logic [10:0]  bank_rd_word,
  input  logic [127:0] bank_rd_data,
  output logic         bank_wr_en,
  output logic [10:0]  bank_wr_word,
  output logic [127:0] bank_wr_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_last,
  output logic         rgr_valid,
  input  logic         rgr_ready,
  output logic [48:0]  rgr_data
);

  // Cycles from the last read of a pass to settled sums
  localparam logic [4:0] FIT_DRAIN      = 5'd20;
  localparam logic [4:0] EQUALIZE_DRAIN = 5'd22;

  typedef enum logic [2:0] {
    IDLE,
    FIT_STREAM,
    FIT_DRAIN_WAIT,
    FIT_SOLVE,
    EQUALIZE_STREAM,
    EQUALIZE_DRAIN_WAIT,
    GAIN_SOLVE,
    OUTPUT
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic control_clk;
  logic stream_clk;
  logic solver_clk;
  logic output_clk;
  logic product_clk;
  logic streaming;
  logic solver_busy;
  logic output_active;
  logic fit_done;
  logic gain_done;
  logic fit_start;
  logic gain_start;
  logic output_done;

  assign streaming = state == FIT_STREAM || state == FIT_DRAIN_WAIT
                  || state == EQUALIZE_STREAM || state == EQUALIZE_DRAIN_WAIT;

  ppe_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (rst | start | busy | done),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // The stream group also takes the cycle of each pass start, which clears it.
  ppe_clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (rst | streaming | start | fit_done),
    .scan_en   (scan_en),
    .gated_clk (stream_clk)
  );

  ppe_clock_gate u_solver_gate (
    .clk       (clk),
    .enable    (rst | fit_start | gain_start | solver_busy | fit_done | gain_done),
    .scan_en   (scan_en),
    .gated_clk (solver_clk)
  );

  // The products of pass 2 also serve k u in pass 1 and the scaling of pass 3.
  ppe_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (rst | streaming | output_active),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  ppe_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (rst | output_active | output_done | gain_done | fit_done | rgr_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  // ---------------------------------------------------------------------------
  // Pass sequence
  // ---------------------------------------------------------------------------

  logic        working_n4k;
  logic [4:0]  working_m;
  logic [7:0]  working_theta;
  logic [3:0]  working_floor;
  logic [15:0] working_sequence;
  logic [10:0] stream_word;
  logic        stream_rd_en;
  logic [10:0] stream_rd_word;
  logic        stream_last;
  logic [4:0]  drain;
  logic        fit_clear;
  logic        equalize_clear;

  assign stream_last    = stream_word == {working_n4k, 10'h3FF};
  assign fit_clear      = start;
  assign equalize_clear = fit_done;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state        <= IDLE;
      stream_rd_en <= 1'b0;
      fit_start    <= 1'b0;
      gain_start   <= 1'b0;
      done         <= 1'b0;
    end else begin
      fit_start    <= 1'b0;
      gain_start   <= 1'b0;
      done         <= 1'b0;
      stream_rd_en <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            working_n4k      <= n4k;
            working_m        <= m_value;
            working_theta    <= theta;
            working_floor    <= floor_shift;
            working_sequence <= sequence_number;
            stream_word      <= 11'd0;
            state            <= FIT_STREAM;
          end
        end

        FIT_STREAM, EQUALIZE_STREAM: begin
          if (!stream_rd_en) begin
            stream_rd_en   <= 1'b1;
            stream_rd_word <= stream_word;
            stream_word    <= stream_word + 11'd1;
            if (stream_last) begin
              drain <= state == FIT_STREAM ? FIT_DRAIN : EQUALIZE_DRAIN;
              state <= state == FIT_STREAM ? FIT_DRAIN_WAIT : EQUALIZE_DRAIN_WAIT;
            end
          end
        end

        FIT_DRAIN_WAIT, EQUALIZE_DRAIN_WAIT: begin
          drain <= drain - 5'd1;
          if (drain == 5'd0) begin
            fit_start  <= state == FIT_DRAIN_WAIT;
            gain_start <= state == EQUALIZE_DRAIN_WAIT;
            state      <= state == FIT_DRAIN_WAIT ? FIT_SOLVE : GAIN_SOLVE;
          end
        end

        FIT_SOLVE: begin
          if (fit_done) begin
            stream_word <= 11'd0;
            state       <= EQUALIZE_STREAM;
          end
        end

        GAIN_SOLVE: begin
          if (gain_done)
            state <= OUTPUT;
        end

        OUTPUT: begin
          if (output_done) begin
            done  <= 1'b1;
            state <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  assign busy = state != IDLE;

  always_comb begin
    case (state)
      FIT_STREAM, FIT_DRAIN_WAIT, FIT_SOLVE:                   pass_state = 3'd3;
      EQUALIZE_STREAM, EQUALIZE_DRAIN_WAIT, GAIN_SOLVE:        pass_state = 3'd4;
      OUTPUT:                                                  pass_state = 3'd5;
      default:                                                 pass_state = 3'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Slot stream for the fit and equalize passes
  // ---------------------------------------------------------------------------

  // Each word returns three cycles after its read. Slot 0 is taken then and
  // slot 1 a cycle later, while the capture register still holds the word.
  logic [2:0]         arrival;
  logic               slot_odd;
  logic               slot_load;
  logic [63:0]        slot;
  logic               valid_0;
  logic signed [19:0] slot_i;
  logic signed [19:0] slot_q;
  logic [23:0]        slot_power;
  logic               rotate;

  // A core reset opens the stream clock while arrival and slot_odd still
  // hold their power-up values, so the slot registers take no word while
  // reset is asserted: they would load read data that no read requested.
  assign slot_load = (arrival[2] | slot_odd) & ~rst;
  assign slot      = slot_odd ? bank_rd_data[127:64] : bank_rd_data[63:0];

  always_ff @(posedge stream_clk) begin
    if (rst || fit_clear || equalize_clear) begin
      arrival  <= 3'd0;
      slot_odd <= 1'b0;
      valid_0  <= 1'b0;
    end else begin
      arrival  <= {arrival[1:0], stream_rd_en};
      slot_odd <= arrival[2];
      valid_0  <= slot_load;
    end
    if (slot_load) begin
      slot_i     <= slot[19:0];
      slot_q     <= slot[39:20];
      slot_power <= slot[63:40];
    end
    if (fit_clear)
      rotate <= 1'b0;
    else if (equalize_clear)
      rotate <= 1'b1;
  end

  // Slot magnitude and inclusion
  logic [39:0]        energy_2;
  logic               included_3;
  logic signed [41:0] excess_3;
  logic [23:0]        power_3;

  tile_magnitude u_magnitude (
    .clk      (stream_clk),
    .in_i     (slot_i),
    .in_q     (slot_q),
    .in_power (slot_power),
    .theta    (working_theta),
    .m_value  (working_m),
    .energy   (energy_2),
    .included (included_3),
    .excess   (excess_3),
    .power    (power_3)
  );

  logic [6:0] valid_delay;
  logic [3:0] included_delay;

  always_ff @(posedge stream_clk) begin
    if (rst || fit_clear || equalize_clear)
      valid_delay <= 7'd0;
    else
      valid_delay <= {valid_delay[5:0], valid_0};
    included_delay <= {included_delay[2:0], included_3};
  end

  // Shared CORDIC
  logic [15:0]        angle;
  logic signed [23:0] rotated_x;
  logic signed [23:0] rotated_y;
  logic [11:0]        phase;

  tile_cordic u_cordic (
    .clk       (stream_clk),
    .rotate    (rotate),
    .in_i      (slot_i),
    .in_q      (slot_q),
    .in_angle  (angle),
    .out_x     (rotated_x),
    .out_y     (rotated_y),
    .out_phase (phase)
  );

  // ---------------------------------------------------------------------------
  // Pass 1
  // ---------------------------------------------------------------------------

  logic [12:0]        count;
  logic [22:0]        sum_k;
  logic [34:0]        sum_kk;
  logic signed [31:0] sum_u;
  logic signed [43:0] sum_ku;
  logic [35:0]        sum_p;
  logic signed [19:0] product_u;
  logic [11:0]        product_index;
  logic signed [31:0] product;

  tile_fit u_fit (
    .clk            (stream_clk),
    .clear          (rst | fit_clear),
    .power_valid    (valid_delay[2] & ~rotate),
    .power_included (included_3),
    .power          (power_3),
    .slot_valid     (valid_delay[6] & ~rotate),
    .slot_included  (included_delay[3]),
    .slot_phase     (phase),
    .product_u      (product_u),
    .product_index  (product_index),
    .product        (product),
    .count          (count),
    .sum_k          (sum_k),
    .sum_kk         (sum_kk),
    .sum_u          (sum_u),
    .sum_ku         (sum_ku),
    .sum_p          (sum_p)
  );

  // ---------------------------------------------------------------------------
  // Solver
  // ---------------------------------------------------------------------------

  logic               fit_failed;
  logic signed [24:0] slope;
  logic [23:0]        intercept;
  logic [15:0]        timing;
  logic [15:0]        power;
  logic [39:0]        floor_energy;
  logic [58:0]        energy_sum;
  logic [16:0]        gain;
  logic [4:0]         gain_shift;

  tile_solver u_solver (
    .clk          (solver_clk),
    .rst          (rst),
    .fit_start    (fit_start),
    .gain_start   (gain_start),
    .m_value      (working_m),
    .floor_shift  (working_floor),
    .count        (count),
    .sum_k        (sum_k),
    .sum_kk       (sum_kk),
    .sum_u        (sum_u),
    .sum_ku       (sum_ku),
    .sum_p        (sum_p),
    .energy       (energy_sum),
    .busy         (solver_busy),
    .fit_done     (fit_done),
    .fit_failed   (fit_failed),
    .slope        (slope),
    .intercept    (intercept),
    .timing       (timing),
    .power        (power),
    .floor_energy (floor_energy),
    .gain_done    (gain_done),
    .gain         (gain),
    .gain_shift   (gain_shift)
  );

  // ---------------------------------------------------------------------------
  // Pass 2
  // ---------------------------------------------------------------------------

  logic               equalize_wr_en;
  logic [10:0]        equalize_wr_word;
  logic [127:0]       equalize_wr_data;
  logic signed [23:0] scale_i;
  logic signed [23:0] scale_q;
  logic signed [23:0] scaled_i;
  logic signed [23:0] scaled_q;

  tile_equalize u_equalize (
    .clk          (stream_clk),
    .product_clk  (product_clk),
    .clear        (rst | equalize_clear),
    .rotate       (rotate),
    .scaling      (output_active),
    .fit_failed   (fit_failed),
    .slope        (slope[23:0]),
    .intercept    (intercept),
    .floor_energy (floor_energy),
    .slot_load    (slot_load),
    .angle        (angle),
    .energy_2     (energy_2),
    .valid_3      (valid_delay[2] & rotate),
    .included_3   (included_3),
    .excess_3     (excess_3),
    .rotated_x_7  (rotated_x),
    .rotated_y_7  (rotated_y),
    .fit_u        (product_u),
    .fit_index    (product_index),
    .fit_product  (product),
    .scale_i      (scale_i),
    .scale_q      (scale_q),
    .gain         (gain),
    .gain_shift   (gain_shift),
    .scaled_i     (scaled_i),
    .scaled_q     (scaled_q),
    .write_enable (equalize_wr_en),
    .write_word   (equalize_wr_word),
    .write_data   (equalize_wr_data),
    .energy_sum   (energy_sum)
  );

  // ---------------------------------------------------------------------------
  // Pass 3 and the ranging record
  // ---------------------------------------------------------------------------

  logic        output_rd_en;
  logic [10:0] output_rd_word;
  logic        output_wr_en;
  logic [10:0] output_wr_word;
  logic [63:0] header;
  logic [48:0] record;

  assign header = {12'd0, timing, count, working_m, working_n4k, fit_failed, working_sequence};
  assign record = {power, intercept[23:8], timing, fit_failed};

  tile_output u_output (
    .clk          (output_clk),
    .rst          (rst),
    .start        (gain_done),
    .n4k          (working_n4k),
    .header       (header),
    .record_load  (fit_done),
    .record       (record),
    .active       (output_active),
    .bank_rd_en   (output_rd_en),
    .bank_rd_word (output_rd_word),
    .bank_rd_data (bank_rd_data),
    .bank_wr_en   (output_wr_en),
    .bank_wr_word (output_wr_word),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_last     (res_last),
    .rgr_valid    (rgr_valid),
    .rgr_ready    (rgr_ready),
    .rgr_data     (rgr_data),
    .scale_i      (scale_i),
    .scale_q      (scale_q),
    .scaled_i     (scaled_i),
    .scaled_q     (scaled_q),
    .done         (output_done)
  );

  // ---------------------------------------------------------------------------
  // Bank port
  // ---------------------------------------------------------------------------

  assign bank_rd_en   = stream_rd_en | output_rd_en;
  assign bank_rd_word = stream_rd_en ? stream_rd_word : output_rd_word;
  assign bank_wr_en   = equalize_wr_en | output_wr_en;
  assign bank_wr_word = equalize_wr_en ? equalize_wr_word : output_wr_word;
  assign bank_wr_data = equalize_wr_en ? equalize_wr_data : 128'd0;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // Checks start once a reset has acted, because a simulation from a random
  // start state may hold any value before that.
  logic reset_acted = 1'b0;

  always_ff @(posedge clk) begin
    if (rst)
      reset_acted <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_acted) begin
      assert (!(bank_rd_en && bank_wr_en && bank_rd_word[2:0] == bank_wr_word[2:0]))
        else $error("finalize reads and writes bank %0d in one cycle", bank_rd_word[2:0]);
      if (res_valid)
        assert (!$isunknown({res_data, res_last}))
          else $error("finalize result beat has unknown bits");
      if (rgr_valid)
        assert (!$isunknown(rgr_data))
          else $error("finalize ranging record has unknown bits");
      if (fit_done)
        assert (!$isunknown({fit_failed, slope, intercept, timing, power}))
          else $error("fit solve result has unknown bits");
      if (gain_done)
        assert (!$isunknown({gain, gain_shift}))
          else $error("gain solve result has unknown bits");
      if (bank_wr_en)
        assert (!$isunknown({bank_wr_word, bank_wr_data}))
          else $error("finalize write has unknown bits");
    end
  end

endmodule
