// ===========================================================================
// tile_ingest.sv   Pattern strip, power and bank read-modify-write
// ===========================================================================
module tile_ingest (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         take,
    input  logic         first_symbol,
    input  logic [11:0]  seed,
    input  logic [43:0]  subcarrier,
    input  logic         probe_flag,
    input  logic         last_flag,
    output logic         rd_en,
    output logic [10:0]  rd_word,
    input  logic [127:0] rd_data,
    output logic         wr_en,
    output logic [10:0]  wr_word,
    output logic [127:0] wr_data,
    output logic         idle
);

    // ======================================================================
    // Front: pairing and scheduling
    // ======================================================================

    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic [11:0]        index;
    logic               probe;
    logic               marker;

    assign sample_i = subcarrier[15:0];
    assign sample_q = subcarrier[31:16];
    assign index    = subcarrier[43:32];
    assign probe    = take & probe_flag;
    assign marker   = take & last_flag;

    logic        pending_valid;
    logic [10:0] pending_word;
    logic [2:0]  pending_age;
    logic [4:0]  due;
    logic [10:0] sum_word;
    logic        same_word;
    logic        close_pending;
    logic        complete_now;
    logic [2:0]  close_offset;
    logic [4:0]  due_next;
    logic        write_blocked;

    assign same_word     = pending_valid & (index[11:1] == pending_word);
    assign close_pending = pending_valid & ((probe & ~same_word) | (marker & ~probe));
    assign complete_now  = probe & index[0];

    // A word that ends on its own slot 1 is written five cycles later, after
    // its last add. A word closed by a later arrival is written once its last
    // add is done, but never before the next cycle.
    always_comb begin
        case (pending_age)
            3'd1:    close_offset = 3'd4;
            3'd2:    close_offset = 3'd3;
            3'd3:    close_offset = 3'd2;
            default: close_offset = 3'd1;
        endcase
    end

    assign write_blocked = rd_en & (rd_word[2:0] == sum_word[2:0]);

    always_comb begin
        due_next = {1'b0, due[4:1]};
        if (due[0] & write_blocked)
            due_next[0] = 1'b1;
        if (close_pending)
            due_next[close_offset - 3'd1] = 1'b1;
        if (complete_now)
            due_next[4] = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pending_valid <= 1'b0;
            pending_age   <= '0;
            due           <= '0;
            rd_en         <= 1'b0;
        end else begin
            if (probe & ~index[0]) begin
                pending_valid <= 1'b1;
                pending_age   <= 3'd1;
            end else begin
                if (complete_now | close_pending)
                    pending_valid <= 1'b0;
                if (pending_age != 3'd4)
                    pending_age <= pending_age + 3'd1;
            end
            due   <= due_next;
            rd_en <= probe & ~same_word & ~first_symbol;
        end
    end

    always_ff @(posedge clk) begin
        if (probe & ~same_word) begin
            pending_word <= index[11:1];
            rd_word      <= index[11:1];
        end
    end

    assign wr_en   = due[0] & ~write_blocked;
    assign wr_word = sum_word;

    // ======================================================================
    // Stage 1: saturation and magnitude
    // ======================================================================

    logic               stage1_valid;
    logic               stage1_merge;
    logic               stage1_zero;
    logic [11:0]        stage1_index;
    logic signed [15:0] stage1_i;
    logic signed [15:0] stage1_q;
    logic [14:0]        stage1_magnitude_i;
    logic [14:0]        stage1_magnitude_q;
    logic [11:0]        stage1_state;
    logic [11:0]        front_state;
    logic               stage1_clk;

    function automatic logic signed [15:0] saturate(input logic signed [15:0] value);
        return (value == 16'sh8000) ? -16'sd32767 : value;
    endfunction

    function automatic logic [14:0] magnitude(input logic signed [15:0] value);
        logic signed [15:0] clamped;
        clamped = saturate(value);
        return clamped[15] ? 15'(-clamped) : clamped[14:0];
    endfunction

    tile_pattern #(.FIRST_BIT(0)) u_pattern_low (
        .state_in   (seed),
        .index_bits (index[2:0]),
        .state_out  (front_state)
    );

    ppe_clock_gate u_stage1_gate (
        .clk       (clk),
        .enable    (probe | rst),
        .scan_en   (scan_en),
        .gated_clk (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_merge       <= same_word;
        stage1_zero        <= first_symbol;
        stage1_index       <= index;
        stage1_i           <= saturate(sample_i);
        stage1_q           <= saturate(sample_q);
        stage1_magnitude_i <= magnitude(sample_i);
        stage1_magnitude_q <= magnitude(sample_q);
        stage1_state       <= front_state;
    end

    // ======================================================================
    // Stage 2: partial squares
    // ======================================================================

    logic               stage2_valid;
    logic               stage2_merge;
    logic               stage2_zero;
    logic [11:0]        stage2_index;
    logic signed [15:0] stage2_i;
    logic signed [15:0] stage2_q;
    logic [21:0]        stage2_high_i;
    logic [22:0]        stage2_low_i;
    logic [21:0]        stage2_high_q;
    logic [22:0]        stage2_low_q;
    logic [11:0]        stage2_state;
    logic [11:0]        stage1_next_state;
    logic               stage2_clk;

    tile_pattern #(.FIRST_BIT(3)) u_pattern_middle (
        .state_in   (stage1_state),
        .index_bits (stage1_index[5:3]),
        .state_out  (stage1_next_state)
    );

    ppe_clock_gate u_stage2_gate (
        .clk       (clk),
        .enable    (stage1_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (stage2_clk)
    );

    // Each square is split as m (256 h + l), so no stage holds a full multiply.
    always_ff @(posedge stage2_clk) begin
        stage2_merge  <= stage1_merge;
        stage2_zero   <= stage1_zero;
        stage2_index  <= stage1_index;
        stage2_i      <= stage1_i;
        stage2_q      <= stage1_q;
        stage2_high_i <= stage1_magnitude_i * stage1_magnitude_i[14:8];
        stage2_low_i  <= stage1_magnitude_i * stage1_magnitude_i[7:0];
        stage2_high_q <= stage1_magnitude_q * stage1_magnitude_q[14:8];
        stage2_low_q  <= stage1_magnitude_q * stage1_magnitude_q[7:0];
        stage2_state  <= stage1_next_state;
    end

    // ======================================================================
    // Stage 3: sums of the partial squares
    // ======================================================================

    logic               stage3_valid;
    logic               stage3_merge;
    logic               stage3_zero;
    logic [11:0]        stage3_index;
    logic signed [15:0] stage3_i;
    logic signed [15:0] stage3_q;
    logic [22:0]        stage3_high;
    logic [15:0]        stage3_low;
    logic [11:0]        stage3_state;
    logic [11:0]        stage2_next_state;
    logic               stage3_clk;

    tile_pattern #(.FIRST_BIT(6)) u_pattern_upper (
        .state_in   (stage2_state),
        .index_bits (stage2_index[8:6]),
        .state_out  (stage2_next_state)
    );

    ppe_clock_gate u_stage3_gate (
        .clk       (clk),
        .enable    (stage2_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (stage3_clk)
    );

    // Rounding constant of the power enters with the low sum
    always_ff @(posedge stage3_clk) begin
        stage3_merge <= stage2_merge;
        stage3_zero  <= stage2_zero;
        stage3_index <= stage2_index;
        stage3_i     <= stage2_i;
        stage3_q     <= stage2_q;
        stage3_high  <= 23'(stage2_high_i) + 23'(stage2_high_q);
        stage3_low   <= 16'((24'(stage2_low_i) + 24'(stage2_low_q) + 24'd2048) >> 8);
        stage3_state <= stage2_next_state;
    end

    // ======================================================================
    // Stage 4: power and pattern bit
    // ======================================================================

    logic               stage4_valid;
    logic               stage4_merge;
    logic               stage4_zero;
    logic [11:0]        stage4_index;
    logic signed [15:0] stage4_i;
    logic signed [15:0] stage4_q;
    logic [18:0]        stage4_power;
    logic               stage4_negate;
    logic [11:0]        stage3_next_state;
    logic [10:0]        unused_stage3_state;
    logic               stage4_clk;

    tile_pattern #(.FIRST_BIT(9)) u_pattern_top (
        .state_in   (stage3_state),
        .index_bits (stage3_index[11:9]),
        .state_out  (stage3_next_state)
    );

    assign unused_stage3_state = stage3_next_state[10:0];

    ppe_clock_gate u_stage4_gate (
        .clk       (clk),
        .enable    (stage3_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        stage4_merge  <= stage3_merge;
        stage4_zero   <= stage3_zero;
        stage4_index  <= stage3_index;
        stage4_i      <= stage3_i;
        stage4_q      <= stage3_q;
        stage4_power  <= 19'((stage3_high + 23'(stage3_low)) >> 4);
        stage4_negate <= stage3_next_state[11];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
            stage3_valid <= 1'b0;
            stage4_valid <= 1'b0;
        end else begin
            stage1_valid <= probe;
            stage2_valid <= stage1_valid;
            stage3_valid <= stage2_valid;
            stage4_valid <= stage3_valid;
        end
    end

    // ======================================================================
    // Stage 5: accumulate into the word
    // ======================================================================

    logic [127:0] sum;
    logic [127:0] base;
    logic [63:0]  slot_old;
    logic [19:0]  sum_i;
    logic [19:0]  sum_q;
    logic [23:0]  sum_power;
    logic [19:0]  operand_i;
    logic [19:0]  operand_q;
    logic [63:0]  slot_new;
    logic         sum_clk;

    always_comb begin
        if (stage4_merge)
            base = sum;
        else if (stage4_zero)
            base = '0;
        else
            base = rd_data;
    end

    assign slot_old = stage4_index[0] ? base[127:64] : base[63:0];

    // Pattern bit 1 subtracts: add the inverted sample and a carry
    assign operand_i = {{4{stage4_i[15]}}, stage4_i} ^ {20{stage4_negate}};
    assign operand_q = {{4{stage4_q[15]}}, stage4_q} ^ {20{stage4_negate}};
    assign sum_i     = slot_old[19:0] + operand_i + 20'(stage4_negate);
    assign sum_q     = slot_old[39:20] + operand_q + 20'(stage4_negate);
    assign sum_power = slot_old[63:40] + 24'(stage4_power);
    assign slot_new  = {sum_power, sum_q, sum_i};

    ppe_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (stage4_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_word <= stage4_index[11:1];
        if (stage4_index[0])
            sum <= {slot_new, base[63:0]};
        else
            sum <= {base[127:64], slot_new};
    end

    assign wr_data = sum;

    assign idle = ~(pending_valid | (|due) | rd_en | stage1_valid | stage2_valid
                    | stage3_valid | stage4_valid);

    // ======================================================================
    // Checks
    // ======================================================================

    // Indices rise within a symbol, so a word never sees slot 0 twice.
    assert property (@(posedge clk) disable iff (rst)
        !(probe && same_word && !index[0]));

    // A deferred write never meets the next scheduled one.
    assert property (@(posedge clk) disable iff (rst)
        !(due[0] && write_blocked && due[1]));

endmodule
