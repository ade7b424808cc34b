// ===========================================================================
// ppe_top.sv   Itacare-PPE top level: spine logic and eight tiles
// ===========================================================================

module ppe_top (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        fft_valid,
    input  logic [49:0] fft_data,
    output logic        rng_valid,
    output logic [51:0] rng_data,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic [2:0]  m_axis_tid,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [9:0]  scan_in,
    output logic [9:0]  scan_out
);

    // ======================================================================
    // Resets
    // ======================================================================

    logic rst;
    logic ring_rst;

    ppe_reset_sync u_core_reset (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .rst   (rst)
    );

    ppe_reset_sync u_ring_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .rst   (ring_rst)
    );

    // ======================================================================
    // Spine units
    // ======================================================================

    logic [7:0]   tile_enable;
    logic [7:0]   tile_in_valid;
    logic [375:0] tile_in_data;

    top_fft_capture u_fft_capture (
        .clk         (core_clk),
        .rst         (rst),
        .scan_en     (scan_en),
        .fft_valid   (fft_valid),
        .fft_data    (fft_data),
        .tile_enable (tile_enable),
        .tile_valid  (tile_in_valid),
        .tile_data   (tile_in_data)
    );

    logic [7:0]   rgr_valid;
    logic [7:0]   rgr_ready;
    logic [391:0] rgr_data;

    top_ranging u_ranging (
        .clk       (core_clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .rgr_valid (rgr_valid),
        .rgr_data  (rgr_data),
        .rgr_ready (rgr_ready),
        .rng_valid (rng_valid),
        .rng_data  (rng_data)
    );

    logic [7:0]   res_valid;
    logic [7:0]   res_ready;
    logic [511:0] res_data;
    logic [7:0]   res_last;
    logic         stream_valid;
    logic         stream_ready;
    logic [67:0]  stream_data;

    top_arbiter u_arbiter (
        .clk       (core_clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_last  (res_last),
        .res_ready (res_ready),
        .out_valid (stream_valid),
        .out_ready (stream_ready),
        .out_data  (stream_data)
    );

    logic response_sent;

    top_output_fifo u_output_fifo (
        .clk           (core_clk),
        .rst           (rst),
        .scan_en       (scan_en),
        .in_valid      (stream_valid),
        .in_ready      (stream_ready),
        .in_data       (stream_data),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tid    (m_axis_tid),
        .response_sent (response_sent)
    );

    // ======================================================================
    // Register ring
    // ======================================================================

    logic        register_write;
    logic [7:0]  register_address;
    logic [7:0]  register_write_data;
    logic [15:0] register_read_data;
    logic [8:0]  chain_valid;
    logic [143:0] chain_data;

    top_ring_master u_ring_master (
        .clk                 (ring_clk),
        .rst                 (ring_rst),
        .scan_en             (scan_en),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .chain_out_valid     (chain_valid[0]),
        .chain_out_data      (chain_data[15:0]),
        .chain_in_valid      (chain_valid[8]),
        .chain_in_data       (chain_data[143:128]),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    top_regs u_regs (
        .ring_clk            (ring_clk),
        .ring_rst            (ring_rst),
        .core_clk            (core_clk),
        .rst                 (rst),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .response_sent       (response_sent),
        .tile_enable         (tile_enable)
    );

    // ======================================================================
    // Tiles
    // ======================================================================

    // Each core_clk chain runs through the seven core_clk chains of one tile
    // and then through a share of the top's own core_clk registers, which is
    // stitched after placement and drives the chain's scan_out. Chains 0 to 6
    // take tiles 0 to 6 and chain 8 takes tile 7, so that every core_clk chain
    // has about the same length. Chain 7 runs through the ring_clk chains of
    // all tiles in channel order, chain 9 through the top's own ring_clk
    // registers, stitched after placement.
    logic [63:0] tile_scan_in;
    logic [63:0] tile_scan_out;

    for (genvar tile = 0; tile < 8; tile++) begin : g_scan
        localparam int Chain = tile < 7 ? tile : 8;

        assign tile_scan_in[8*tile]            = scan_in[Chain];
        assign tile_scan_in[8*tile+6:8*tile+1] = tile_scan_out[8*tile+5:8*tile];
        if (tile == 0) begin : g_ring_first
            assign tile_scan_in[7] = scan_in[7];
        end else begin : g_ring_next
            assign tile_scan_in[8*tile+7] = tile_scan_out[8*tile-1];
        end
    end

    assign scan_out = {2'b00, tile_scan_out[63], 7'b0000000};

    ppe_tile u_tile_0 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[0]),
        .in_data        (tile_in_data[46:0]),
        .res_valid      (res_valid[0]),
        .res_ready      (res_ready[0]),
        .res_data       (res_data[63:0]),
        .res_last       (res_last[0]),
        .rgr_valid      (rgr_valid[0]),
        .rgr_ready      (rgr_ready[0]),
        .rgr_data       (rgr_data[48:0]),
        .ring_in_valid  (chain_valid[0]),
        .ring_in_data   (chain_data[15:0]),
        .ring_out_valid (chain_valid[1]),
        .ring_out_data  (chain_data[31:16]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[7:0]),
        .scan_out       (tile_scan_out[7:0])
    );

    ppe_tile u_tile_1 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[1]),
        .in_data        (tile_in_data[93:47]),
        .res_valid      (res_valid[1]),
        .res_ready      (res_ready[1]),
        .res_data       (res_data[127:64]),
        .res_last       (res_last[1]),
        .rgr_valid      (rgr_valid[1]),
        .rgr_ready      (rgr_ready[1]),
        .rgr_data       (rgr_data[97:49]),
        .ring_in_valid  (chain_valid[1]),
        .ring_in_data   (chain_data[31:16]),
        .ring_out_valid (chain_valid[2]),
        .ring_out_data  (chain_data[47:32]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[15:8]),
        .scan_out       (tile_scan_out[15:8])
    );

    ppe_tile u_tile_2 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[2]),
        .in_data        (tile_in_data[140:94]),
        .res_valid      (res_valid[2]),
        .res_ready      (res_ready[2]),
        .res_data       (res_data[191:128]),
        .res_last       (res_last[2]),
        .rgr_valid      (rgr_valid[2]),
        .rgr_ready      (rgr_ready[2]),
        .rgr_data       (rgr_data[146:98]),
        .ring_in_valid  (chain_valid[2]),
        .ring_in_data   (chain_data[47:32]),
        .ring_out_valid (chain_valid[3]),
        .ring_out_data  (chain_data[63:48]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[23:16]),
        .scan_out       (tile_scan_out[23:16])
    );

    ppe_tile u_tile_3 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[3]),
        .in_data        (tile_in_data[187:141]),
        .res_valid      (res_valid[3]),
        .res_ready      (res_ready[3]),
        .res_data       (res_data[255:192]),
        .res_last       (res_last[3]),
        .rgr_valid      (rgr_valid[3]),
        .rgr_ready      (rgr_ready[3]),
        .rgr_data       (rgr_data[195:147]),
        .ring_in_valid  (chain_valid[3]),
        .ring_in_data   (chain_data[63:48]),
        .ring_out_valid (chain_valid[4]),
        .ring_out_data  (chain_data[79:64]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[31:24]),
        .scan_out       (tile_scan_out[31:24])
    );

    ppe_tile u_tile_4 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[4]),
        .in_data        (tile_in_data[234:188]),
        .res_valid      (res_valid[4]),
        .res_ready      (res_ready[4]),
        .res_data       (res_data[319:256]),
        .res_last       (res_last[4]),
        .rgr_valid      (rgr_valid[4]),
        .rgr_ready      (rgr_ready[4]),
        .rgr_data       (rgr_data[244:196]),
        .ring_in_valid  (chain_valid[4]),
        .ring_in_data   (chain_data[79:64]),
        .ring_out_valid (chain_valid[5]),
        .ring_out_data  (chain_data[95:80]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[39:32]),
        .scan_out       (tile_scan_out[39:32])
    );

    ppe_tile u_tile_5 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[5]),
        .in_data        (tile_in_data[281:235]),
        .res_valid      (res_valid[5]),
        .res_ready      (res_ready[5]),
        .res_data       (res_data[383:320]),
        .res_last       (res_last[5]),
        .rgr_valid      (rgr_valid[5]),
        .rgr_ready      (rgr_ready[5]),
        .rgr_data       (rgr_data[293:245]),
        .ring_in_valid  (chain_valid[5]),
        .ring_in_data   (chain_data[95:80]),
        .ring_out_valid (chain_valid[6]),
        .ring_out_data  (chain_data[111:96]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[47:40]),
        .scan_out       (tile_scan_out[47:40])
    );

    ppe_tile u_tile_6 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[6]),
        .in_data        (tile_in_data[328:282]),
        .res_valid      (res_valid[6]),
        .res_ready      (res_ready[6]),
        .res_data       (res_data[447:384]),
        .res_last       (res_last[6]),
        .rgr_valid      (rgr_valid[6]),
        .rgr_ready      (rgr_ready[6]),
        .rgr_data       (rgr_data[342:294]),
        .ring_in_valid  (chain_valid[6]),
        .ring_in_data   (chain_data[111:96]),
        .ring_out_valid (chain_valid[7]),
        .ring_out_data  (chain_data[127:112]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[55:48]),
        .scan_out       (tile_scan_out[55:48])
    );

    ppe_tile u_tile_7 (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (tile_in_valid[7]),
        .in_data        (tile_in_data[375:329]),
        .res_valid      (res_valid[7]),
        .res_ready      (res_ready[7]),
        .res_data       (res_data[511:448]),
        .res_last       (res_last[7]),
        .rgr_valid      (rgr_valid[7]),
        .rgr_ready      (rgr_ready[7]),
        .rgr_data       (rgr_data[391:343]),
        .ring_in_valid  (chain_valid[7]),
        .ring_in_data   (chain_data[127:112]),
        .ring_out_valid (chain_valid[8]),
        .ring_out_data  (chain_data[143:128]),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (tile_scan_in[63:56]),
        .scan_out       (tile_scan_out[63:56])
    );

    // ======================================================================
    // Assertions
    // ======================================================================

    // Checks start once a reset has acted, because a simulation from a random
    // start state may hold any value before that.
    logic reset_acted = 1'b0;

    always_ff @(posedge core_clk) begin
        if (rst)
            reset_acted <= 1'b1;
    end

    // Stream beats hold until taken
    assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || !reset_acted)
        m_axis_tvalid && !m_axis_tready |=> m_axis_tvalid);

    assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || !reset_acted)
        m_axis_tvalid && !m_axis_tready |=> $stable({m_axis_tdata, m_axis_tlast, m_axis_tid}));

    // Valid outputs known once out of reset
    assert property (@(posedge core_clk) rst === 1'b0 |-> !$isunknown(m_axis_tvalid));

    assert property (@(posedge core_clk) rst === 1'b0 |-> !$isunknown(rng_valid));

    assert property (@(posedge ring_clk) ring_rst === 1'b0 |-> !$isunknown(ring_out_valid));

endmodule
