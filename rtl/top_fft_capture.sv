// ===========================================================================
// top_fft_capture.sv   FFT bus capture and per-tile steering
// ===========================================================================

module top_fft_capture (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         fft_valid,
    input  logic [49:0]  fft_data,
    input  logic [7:0]   tile_enable,
    output logic [7:0]   tile_valid,
    output logic [375:0] tile_data
);

    // West capture
    //
    // Only words that can matter to a tile (probe, last or start) open the
    // capture gate, so data symbols leave the group still.
    logic        capture_take;
    logic        capture_clk;
    logic        capture_valid;
    logic [49:0] capture_data;

    assign capture_take = fft_valid & (fft_data[49] | fft_data[48] | fft_data[47]);

    ppe_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (capture_take | capture_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        if (rst)
            capture_valid <= 1'b0;
        else
            capture_valid <= capture_take;
    end

    always_ff @(posedge capture_clk) begin
        capture_data <= fft_data;
    end

    // First spine stage
    logic        first_clk;
    logic        first_valid;
    logic [49:0] first_data;

    ppe_clock_gate u_first_gate (
        .clk       (clk),
        .enable    (capture_valid | first_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (first_clk)
    );

    always_ff @(posedge first_clk) begin
        if (rst)
            first_valid <= 1'b0;
        else
            first_valid <= capture_valid;
    end

    always_ff @(posedge first_clk) begin
        first_data <= capture_data;
    end

    // Channel decode
    logic [2:0]  channel;
    logic        word_start;
    logic        word_last;
    logic        word_probe;
    logic [7:0]  channel_hit;
    logic [7:0]  symbol_sent;
    logic [7:0]  start_pending;
    logic        send;
    logic        start_out;

    assign channel    = first_data[46:44];
    assign word_start = first_data[47];
    assign word_last  = first_data[48];
    assign word_probe = first_data[49];

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            channel_hit[c] = first_valid & (channel == 3'(c));
        end
    end

    // Send decision
    //
    // A probe word always goes to an enabled tile. A last word that is not a
    // probe word goes only as the end-of-symbol marker of a symbol that
    // already sent something to that tile.
    assign send      = first_valid & tile_enable[channel] & (word_probe | (word_last & symbol_sent[channel]));
    assign start_out = word_start | start_pending[channel];

    // Per-channel symbol flags
    logic decision_clk;

    ppe_clock_gate u_decision_gate (
        .clk       (clk),
        .enable    (first_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (decision_clk)
    );

    always_ff @(posedge decision_clk) begin
        for (int c = 0; c < 8; c++) begin
            if (rst)
                symbol_sent[c] <= 1'b0;
            else if (channel_hit[c] & word_last)
                symbol_sent[c] <= 1'b0;
            else if (channel_hit[c] & send)
                symbol_sent[c] <= 1'b1;
        end
    end

    // A start is held until the first word of its symbol that is sent, and
    // dropped with the symbol's last word if none was. A start seen while the
    // channel is disabled is never held, so a tile enabled in mid-probe waits
    // for the next whole probe.
    always_ff @(posedge decision_clk) begin
        for (int c = 0; c < 8; c++) begin
            if (rst)
                start_pending[c] <= 1'b0;
            else if (channel_hit[c] & (send | word_last))
                start_pending[c] <= 1'b0;
            else if (channel_hit[c] & word_start & tile_enable[c])
                start_pending[c] <= 1'b1;
            else if (~tile_enable[c])
                start_pending[c] <= 1'b0;
        end
    end

    // Decision stage
    logic        decided_valid;
    logic [2:0]  decided_channel;
    logic [46:0] decided_word;

    always_ff @(posedge clk) begin
        if (rst)
            decided_valid <= 1'b0;
        else
            decided_valid <= send;
    end

    always_ff @(posedge decision_clk) begin
        decided_channel <= channel;
        decided_word    <= {word_probe, word_last, start_out, first_data[43:0]};
    end

    // Disable notices
    //
    // A channel whose mask bit falls is sent one word with neither probe nor
    // last, behind every word already sent to it, so that its tile gives up
    // a response that it was accumulating. The notice keeps pace with the
    // decision and spine stages.
    logic       notice_clk;
    logic [7:0] enable_seen;
    logic [7:0] notice_decided;
    logic [7:0] notice_spine;

    ppe_clock_gate u_notice_gate (
        .clk       (clk),
        .enable    ((enable_seen != tile_enable) | (|notice_decided) | (|notice_spine) | rst),
        .scan_en   (scan_en),
        .gated_clk (notice_clk)
    );

    always_ff @(posedge notice_clk) begin
        if (rst) begin
            enable_seen    <= 8'hFF;
            notice_decided <= '0;
            notice_spine   <= '0;
        end else begin
            enable_seen    <= tile_enable;
            notice_decided <= enable_seen & ~tile_enable;
            notice_spine   <= notice_decided;
        end
    end

    // Spine stage
    logic        spine_clk;
    logic        spine_valid;
    logic [2:0]  spine_channel;
    logic [46:0] spine_word;

    ppe_clock_gate u_spine_gate (
        .clk       (clk),
        .enable    (decided_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (spine_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            spine_valid <= 1'b0;
        else
            spine_valid <= decided_valid;
    end

    always_ff @(posedge spine_clk) begin
        spine_channel <= decided_channel;
        spine_word    <= decided_word;
    end

    // Tile input registers
    for (genvar c = 0; c < 8; c++) begin : g_tile
        logic        load;
        logic        tile_clk;
        logic [46:0] word;

        assign load = spine_valid & (spine_channel == 3'(c));

        ppe_clock_gate u_tile_gate (
            .clk       (clk),
            .enable    (load | notice_spine[c] | rst),
            .scan_en   (scan_en),
            .gated_clk (tile_clk)
        );

        always_ff @(posedge clk) begin
            if (rst)
                tile_valid[c] <= 1'b0;
            else
                tile_valid[c] <= load | notice_spine[c];
        end

        always_ff @(posedge tile_clk) begin
            word[46:44] <= load ? spine_word[46:44] : 3'b000;
            word[43:0]  <= spine_word[43:0];
        end

        assign tile_data[47*c +: 47] = word;
    end

endmodule
