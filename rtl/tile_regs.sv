// ===========================================================================
// tile_regs.sv   Ring node, tile registers and their clock crossing
// ===========================================================================
module tile_regs (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        core_clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    output logic [3:0]  m_minus_one,
    output logic [11:0] seed,
    output logic [11:0] threshold,
    input  logic [2:0]  state,
    input  logic [15:0] drop_count,
    input  logic [15:0] response_count,
    input  logic [15:0] sequence_number
);

    localparam logic [15:0] TILE_ID          = 16'h5054;
    localparam logic [3:0]  M_MINUS_ONE_RESET = 4'd3;
    localparam logic [11:0] SEED_RESET        = 12'd3071;
    localparam logic [11:0] THRESHOLD_RESET   = 12'h840;

    localparam logic [10:0] ADDRESS_ID             = 11'h000;
    localparam logic [10:0] ADDRESS_PROBE_CONFIG   = 11'h001;
    localparam logic [10:0] ADDRESS_SEED           = 11'h002;
    localparam logic [10:0] ADDRESS_THRESHOLD      = 11'h003;
    localparam logic [10:0] ADDRESS_STATUS         = 11'h004;
    localparam logic [10:0] ADDRESS_DROP_COUNT     = 11'h005;
    localparam logic [10:0] ADDRESS_RESPONSE_COUNT = 11'h006;
    localparam logic [10:0] ADDRESS_SEQUENCE       = 11'h007;

    // ======================================================================
    // Ring node
    // ======================================================================

    logic        expect_data;
    logic        claimed;
    logic        claimed_write;
    logic [10:0] claimed_address;
    logic        header;
    logic        data_word;
    logic [3:0]  node;
    logic        register_write;
    logic [15:0] read_value;
    logic        word_clk;
    logic        header_clk;

    logic [3:0]  ring_m_minus_one;
    logic [11:0] ring_seed;
    logic [11:0] ring_threshold;
    logic [50:0] ring_status;

    assign header         = ring_in_valid & ~expect_data;
    assign data_word      = ring_in_valid & expect_data;
    assign node           = ring_in_data[14:11];
    assign register_write = data_word & claimed & claimed_write;

    always_comb begin
        case (claimed_address)
            ADDRESS_ID:             read_value = TILE_ID;
            ADDRESS_PROBE_CONFIG:   read_value = {12'd0, ring_m_minus_one};
            ADDRESS_SEED:           read_value = {4'd0, ring_seed};
            ADDRESS_THRESHOLD:      read_value = {4'd0, ring_threshold};
            ADDRESS_STATUS:         read_value = {13'd0, ring_status[50:48]};
            ADDRESS_DROP_COUNT:     read_value = ring_status[47:32];
            ADDRESS_RESPONSE_COUNT: read_value = ring_status[31:16];
            ADDRESS_SEQUENCE:       read_value = ring_status[15:0];
            default:                read_value = 16'd0;
        endcase
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            expect_data    <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
            if (ring_in_valid)
                expect_data <= ~expect_data;
        end
    end

    ppe_clock_gate u_word_gate (
        .clk       (ring_clk),
        .enable    (ring_in_valid | ring_rst),
        .scan_en   (scan_en),
        .gated_clk (word_clk)
    );

    // Headers leave with the node field lowered by one, so the next tile
    // finds its own frames at node 1.
    always_ff @(posedge word_clk) begin
        if (header) begin
            if (node == 4'd0)
                ring_out_data <= ring_in_data;
            else
                ring_out_data <= {ring_in_data[15], node - 4'd1, ring_in_data[10:0]};
        end else if (claimed & ~claimed_write) begin
            ring_out_data <= read_value;
        end else begin
            ring_out_data <= ring_in_data;
        end
    end

    ppe_clock_gate u_header_gate (
        .clk       (ring_clk),
        .enable    (header | ring_rst),
        .scan_en   (scan_en),
        .gated_clk (header_clk)
    );

    always_ff @(posedge header_clk) begin
        if (ring_rst)
            claimed <= 1'b0;
        else
            claimed <= (node == 4'd1);
        claimed_write   <= ring_in_data[15];
        claimed_address <= ring_in_data[10:0];
    end

    // ======================================================================
    // Writable registers
    // ======================================================================

    logic config_clk;

    ppe_clock_gate u_config_gate (
        .clk       (ring_clk),
        .enable    (register_write | ring_rst),
        .scan_en   (scan_en),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk) begin
        if (ring_rst) begin
            ring_m_minus_one <= M_MINUS_ONE_RESET;
            ring_seed        <= SEED_RESET;
            ring_threshold   <= THRESHOLD_RESET;
        end else begin
            if (claimed_address == ADDRESS_PROBE_CONFIG)
                ring_m_minus_one <= ring_in_data[3:0];
            if (claimed_address == ADDRESS_SEED)
                ring_seed <= ring_in_data[11:0];
            if (claimed_address == ADDRESS_THRESHOLD)
                ring_threshold <= ring_in_data[11:0];
        end
    end

    // ======================================================================
    // Crossing, ring side
    // ======================================================================

    // The handshake runs without pause: each round trip carries the
    // writable registers to the core and brings the status back. Neither
    // the hold word nor primed has a reset, so the first sample after a
    // ring reset loads the word of the last round trip before the reset, or
    // after power-up any word. The round trip that it starts brings the
    // current status three ring cycles later (interface, section 6).
    logic        request;
    logic        acknowledge;
    logic        acknowledge_ring;
    logic        free;
    logic        primed;
    logic [27:0] transfer;
    logic        handshake_clk;

    ppe_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (acknowledge),
        .data_out (acknowledge_ring)
    );

    assign free = ~ring_rst & (acknowledge_ring == request);

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            request <= 1'b0;
        else if (free)
            request <= ~request;
    end

    always_ff @(posedge ring_clk) begin
        if (free)
            primed <= 1'b1;
    end

    ppe_clock_gate u_handshake_gate (
        .clk       (ring_clk),
        .enable    (free | ring_rst),
        .scan_en   (scan_en),
        .gated_clk (handshake_clk)
    );

    logic [50:0] status_hold;

    always_ff @(posedge handshake_clk) begin
        if (ring_rst)
            ring_status <= '0;
        else if (primed)
            ring_status <= status_hold;
        transfer <= {ring_m_minus_one, ring_seed, ring_threshold};
    end

    // ======================================================================
    // Crossing, core side
    // ======================================================================

    // A core reset leaves the handshake running, so the acknowledge follows
    // every request and the hold word takes the cleared status while the
    // reset is held. Only the configuration copies return to their reset
    // values, until the next round trip.
    logic request_core;
    logic load;
    logic core_clk_gated;
    logic hold_clk;

    ppe_sync u_request_sync (
        .clk      (core_clk),
        .data_in  (request),
        .data_out (request_core)
    );

    assign load = (request_core != acknowledge);

    always_ff @(posedge core_clk) begin
        acknowledge <= request_core;
    end

    ppe_clock_gate u_core_gate (
        .clk       (core_clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (core_clk_gated)
    );

    always_ff @(posedge core_clk_gated) begin
        if (rst) begin
            m_minus_one <= M_MINUS_ONE_RESET;
            seed        <= SEED_RESET;
            threshold   <= THRESHOLD_RESET;
        end else begin
            m_minus_one <= transfer[27:24];
            seed        <= transfer[23:12];
            threshold   <= transfer[11:0];
        end
    end

    ppe_clock_gate u_hold_gate (
        .clk       (core_clk),
        .enable    (load | rst),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        if (load)
            status_hold <= {state, drop_count, response_count, sequence_number};
    end

endmodule
