// ===========================================================================
// tile_control.sv   Response states, bank arbitration and root clock gate
// ===========================================================================
module tile_control (
    input  logic         core_clk,
    input  logic         rst,
    input  logic         scan_en,
    output logic         tile_clk,
    input  logic         in_valid,
    input  logic [46:0]  in_data,
    input  logic [3:0]   config_m_minus_one,
    input  logic [11:0]  config_seed,
    input  logic [11:0]  config_threshold,
    output logic [2:0]   status_state,
    output logic [15:0]  drop_count,
    output logic [15:0]  response_count,
    output logic [15:0]  sequence_number,
    output logic         item_take,
    output logic         item_first_symbol,
    output logic [11:0]  item_seed,
    output logic [43:0]  item_subcarrier,
    output logic         item_probe,
    output logic         item_last,
    input  logic         ingest_idle,
    input  logic         banks_busy,
    input  logic         ingest_rd_en,
    input  logic [10:0]  ingest_rd_word,
    input  logic         ingest_wr_en,
    input  logic [10:0]  ingest_wr_word,
    input  logic [127:0] ingest_wr_data,
    output logic         finalize_start,
    output logic         finalize_n4k,
    output logic [4:0]   finalize_m,
    output logic [7:0]   finalize_theta,
    output logic [3:0]   finalize_floor_shift,
    output logic [15:0]  finalize_sequence,
    input  logic         finalize_busy,
    input  logic [2:0]   finalize_pass,
    input  logic         finalize_done,
    input  logic         finalize_rd_en,
    input  logic [10:0]  finalize_rd_word,
    input  logic         finalize_wr_en,
    input  logic [10:0]  finalize_wr_word,
    input  logic [127:0] finalize_wr_data,
    output logic         bank_clear,
    output logic [7:0]   bank_clear_address,
    output logic         bank_rd_en,
    output logic [10:0]  bank_rd_word,
    output logic         bank_wr_en,
    output logic [10:0]  bank_wr_word,
    output logic [127:0] bank_wr_data
);

    typedef enum logic [2:0] {
        CLEAR,
        IDLE,
        ACCUMULATE,
        DRAIN,
        FINALIZE
    } state_t;

    state_t state;

    // ======================================================================
    // Input register, above the root gate
    // ======================================================================

    logic        input_valid;
    logic [46:0] input_data;
    logic        input_clk;
    logic        input_start;
    logic        input_notice;

    ppe_clock_gate u_input_gate (
        .clk       (core_clk),
        .enable    (in_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge core_clk) begin
        if (rst)
            input_valid <= 1'b0;
        else
            input_valid <= in_valid;
    end

    always_ff @(posedge input_clk) begin
        input_data <= in_data;
    end

    assign input_start = input_valid & input_data[44];

    // The top never forwards a bus word with neither probe nor last, and
    // sends one to tell the tile that its channel was disabled.
    assign input_notice = input_valid & ~input_data[46] & ~input_data[45];

    // ======================================================================
    // Root clock gate
    // ======================================================================

    // An idle tile opens its gate only for the word that starts a probe,
    // so the state register sees that word on the edge it arrives for. The
    // gate stays open after the last state until the banks have taken the
    // last request, which reaches the bank one edge later.
    ppe_clock_gate u_root_gate (
        .clk       (core_clk),
        .enable    (~waiting | input_start | banks_busy | rst),
        .scan_en   (scan_en),
        .gated_clk (tile_clk)
    );

    // ======================================================================
    // Counters, above the root gate
    // ======================================================================

    logic counter_clk;

    ppe_clock_gate u_counter_gate (
        .clk       (core_clk),
        .enable    (input_start | finalize_done | rst),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
        if (rst) begin
            drop_count      <= '0;
            response_count  <= '0;
            sequence_number <= '0;
        end else begin
            if (input_start)
                sequence_number <= sequence_number + 16'd1;
            if (input_start & ~waiting)
                drop_count <= drop_count + 16'd1;
            if (finalize_done)
                response_count <= response_count + 16'd1;
        end
    end

    // ======================================================================
    // Response states
    // ======================================================================

    logic       accept;
    logic       accumulating;
    logic       waiting;
    logic       marker_taken;
    logic [3:0] symbol_count;
    logic [3:0] count_base;
    logic [3:0] m_minus_one;
    logic [3:0] last_count;
    logic       last_symbol;
    logic [7:0] clear_address;
    logic       give_up;

    // The symbol count reaches M at the marker that finds M - 1 symbols done
    assign accept       = input_start & waiting;
    assign item_take    = accept | (input_valid & accumulating & ~input_notice);
    assign marker_taken = item_take & input_data[45];
    assign count_base   = accept ? 4'd0 : symbol_count;
    assign last_count   = accept ? config_m_minus_one : m_minus_one;
    assign last_symbol  = marker_taken & (count_base == last_count);

    // A response that a disable cuts short is given up, and its banks are
    // cleared as after a reset.
    assign give_up = input_notice & (state == ACCUMULATE);

    always_ff @(posedge tile_clk) begin
        if (rst) begin
            state         <= CLEAR;
            accumulating  <= 1'b0;
            waiting       <= 1'b0;
            clear_address <= '0;
            symbol_count  <= '0;
        end else begin
            accumulating <= (accept | accumulating) & ~last_symbol & ~give_up;
            waiting      <= (waiting & ~accept) | (state == FINALIZE & finalize_done)
                            | (state == CLEAR & clear_address == 8'd255);
            case (state)
                CLEAR: begin
                    clear_address <= clear_address + 8'd1;
                    if (clear_address == 8'd255)
                        state <= IDLE;
                end
                IDLE: begin
                    if (accept)
                        state <= last_symbol ? DRAIN : ACCUMULATE;
                end
                ACCUMULATE: begin
                    if (give_up)
                        state <= CLEAR;
                    else if (last_symbol)
                        state <= DRAIN;
                end
                DRAIN: begin
                    if (ingest_idle)
                        state <= FINALIZE;
                end
                default: begin
                    if (finalize_done)
                        state <= IDLE;
                end
            endcase
            if (marker_taken)
                symbol_count <= count_base + 4'd1;
            else if (accept)
                symbol_count <= 4'd0;
        end
    end

    // ======================================================================
    // Working copies, loaded at each accepted probe start
    // ======================================================================

    logic        working_clk;
    logic [11:0] working_seed;
    logic [3:0]  finalize_floor;

    ppe_clock_gate u_working_gate (
        .clk       (tile_clk),
        .enable    (accept | marker_taken | rst),
        .scan_en   (scan_en),
        .gated_clk (working_clk)
    );

    always_ff @(posedge working_clk) begin
        if (accept) begin
            m_minus_one       <= config_m_minus_one;
            working_seed      <= config_seed;
            finalize_theta    <= config_threshold[7:0];
            finalize_floor    <= config_threshold[11:8];
            finalize_sequence <= sequence_number;
        end
        if (marker_taken)
            finalize_n4k <= input_data[43];
    end

    assign finalize_m           = 5'(m_minus_one) + 5'd1;
    assign finalize_floor_shift = finalize_floor;

    // ======================================================================
    // Ingest item
    // ======================================================================

    assign item_first_symbol = accept | (symbol_count == 4'd0);
    assign item_seed         = accept ? config_seed : working_seed;
    assign item_subcarrier   = input_data[43:0];
    assign item_probe        = input_data[46];
    assign item_last         = input_data[45];

    // ======================================================================
    // Finalize handover and status
    // ======================================================================

    assign finalize_start = (state == DRAIN) & ingest_idle;

    always_comb begin
        case (state)
            CLEAR:      status_state = 3'd0;
            IDLE:       status_state = 3'd1;
            ACCUMULATE: status_state = 3'd2;
            DRAIN:      status_state = 3'd3;
            default:    status_state = finalize_busy ? finalize_pass : 3'd5;
        endcase
    end

    // ======================================================================
    // Bank port
    // ======================================================================

    logic ingest_phase;
    logic finalize_phase;

    assign ingest_phase       = (state == ACCUMULATE) | (state == DRAIN);
    assign finalize_phase     = (state == FINALIZE);
    assign bank_clear         = (state == CLEAR);
    assign bank_clear_address = clear_address;
    assign bank_rd_en         = (ingest_phase & ingest_rd_en) | (finalize_phase & finalize_rd_en);
    assign bank_rd_word       = ingest_phase ? ingest_rd_word : finalize_rd_word;
    assign bank_wr_en         = (ingest_phase & ingest_wr_en) | (finalize_phase & finalize_wr_en);
    assign bank_wr_word       = ingest_phase ? ingest_wr_word : finalize_wr_word;
    assign bank_wr_data       = ingest_phase ? ingest_wr_data : finalize_wr_data;

endmodule
