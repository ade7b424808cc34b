// ===========================================================================
// top_regs.sv   Top registers and their clock crossings
// ===========================================================================

module top_regs (
    input  logic        ring_clk,
    input  logic        ring_rst,
    input  logic        core_clk,
    input  logic        rst,
    input  logic        register_write,
    input  logic [7:0]  register_address,
    input  logic [7:0]  register_write_data,
    output logic [15:0] register_read_data,
    input  logic        response_sent,
    output logic [7:0]  tile_enable
);

    localparam logic [15:0] BLOCK_ID = 16'h5050;
    localparam logic [15:0] REVISION = 16'h0300;

    // Ring-domain registers
    logic [7:0]  tile_enable_ring;
    logic [15:0] responses_ring;

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            tile_enable_ring <= 8'hFF;
        else if (register_write && register_address == 8'h01)
            tile_enable_ring <= register_write_data;
    end

    // REVISION bits come from tie cells, which a metal-only change can
    // swap. Synthesis would fold a constant into the case below.
    logic        revision_select;
    logic [15:0] revision_read;

    assign revision_select = register_address == 8'h03;

    top_revision #(
        .VALUE (REVISION)
    ) u_revision (
        .select    (revision_select),
        .read_data (revision_read)
    );

    always_comb begin
        case (register_address)
            8'h00:   register_read_data = BLOCK_ID;
            8'h01:   register_read_data = {8'h00, tile_enable_ring};
            8'h02:   register_read_data = responses_ring;
            8'h03:   register_read_data = revision_read;
            default: register_read_data = 16'h0000;
        endcase
    end

    // ======================================================================
    // TILE_ENABLE to the core domain
    // ======================================================================

    // The ring side launches a new copy whenever the core side has
    // acknowledged the last one, so the core copy follows within a few
    // ring cycles of a write and again after either reset. A core reset
    // leaves the handshake running and only returns the copy to its reset
    // value until the next round trip.
    logic       enable_request;
    logic       enable_acknowledge;
    logic       enable_request_core;
    logic       enable_acknowledge_ring;
    logic [7:0] enable_hold;
    logic       enable_launch;
    logic       enable_load;

    ppe_sync u_enable_request_sync (
        .clk      (core_clk),
        .data_in  (enable_request),
        .data_out (enable_request_core)
    );

    ppe_sync u_enable_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (enable_acknowledge),
        .data_out (enable_acknowledge_ring)
    );

    assign enable_launch = ~ring_rst & (enable_acknowledge_ring == enable_request);

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            enable_request <= 1'b0;
        else if (enable_launch)
            enable_request <= ~enable_request;
    end

    always_ff @(posedge ring_clk) begin
        if (enable_launch)
            enable_hold <= tile_enable_ring;
    end

    assign enable_load = (enable_request_core != enable_acknowledge);

    always_ff @(posedge core_clk) begin
        enable_acknowledge <= enable_request_core;
    end

    always_ff @(posedge core_clk) begin
        if (rst)
            tile_enable <= 8'hFF;
        else if (enable_load)
            tile_enable <= enable_hold;
    end

    // ======================================================================
    // RESPONSES to the ring domain
    // ======================================================================

    // The core side answers every request, a core reset included, so the
    // hold word changes only at a load that the ring side paces. Neither
    // the hold word nor responses_primed has a reset, so the first sample
    // after a ring reset loads the count of the last round trip before it,
    // or after power-up any word (interface, section 6).
    logic [15:0] responses_core;
    logic [15:0] responses_hold;
    logic        responses_request;
    logic        responses_acknowledge;
    logic        responses_request_core;
    logic        responses_acknowledge_ring;
    logic        responses_sample;
    logic        responses_primed;

    always_ff @(posedge core_clk) begin
        if (rst)
            responses_core <= 16'd0;
        else if (response_sent)
            responses_core <= responses_core + 16'd1;
    end

    ppe_sync u_responses_request_sync (
        .clk      (core_clk),
        .data_in  (responses_request),
        .data_out (responses_request_core)
    );

    ppe_sync u_responses_acknowledge_sync (
        .clk      (ring_clk),
        .data_in  (responses_acknowledge),
        .data_out (responses_acknowledge_ring)
    );

    always_ff @(posedge core_clk) begin
        responses_acknowledge <= responses_request_core;
    end

    always_ff @(posedge core_clk) begin
        if (responses_request_core != responses_acknowledge)
            responses_hold <= responses_core;
    end

    assign responses_sample = ~ring_rst & (responses_acknowledge_ring == responses_request);

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            responses_request <= 1'b0;
        else if (responses_sample)
            responses_request <= ~responses_request;
    end

    always_ff @(posedge ring_clk) begin
        if (responses_sample)
            responses_primed <= 1'b1;
    end

    always_ff @(posedge ring_clk) begin
        if (ring_rst)
            responses_ring <= 16'd0;
        else if (responses_sample & responses_primed)
            responses_ring <= responses_hold;
    end

endmodule
