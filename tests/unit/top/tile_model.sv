// ===========================================================================
// tile_model.sv   Tile stand-in for the top-level wiring test
// ===========================================================================

// Answers each end-of-symbol marker with a ranging record and a three-beat
// response, carries a ring node and delays each scan chain by one flop.
module ppe_tile (
    input  logic        core_clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        in_valid,
    input  logic [46:0] in_data,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic        res_last,
    output logic        rgr_valid,
    input  logic        rgr_ready,
    output logic [48:0] rgr_data,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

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

    // Words received
    int          word_count;
    logic [46:0] first_word;
    logic [46:0] marker;
    int          beat;

    always_ff @(posedge core_clk) begin
        if (rst) begin
            word_count <= 0;
            res_valid  <= 1'b0;
            rgr_valid  <= 1'b0;
        end
        else begin
            if (in_valid) begin
                word_count <= word_count + 1;
                if (word_count == 0)
                    first_word <= in_data;
            end
            if (in_valid && in_data[45]) begin
                marker    <= in_data;
                rgr_valid <= 1'b1;
                rgr_data  <= {2'b10, in_data};
                res_valid <= 1'b1;
                res_data  <= {17'd0, in_data};
                res_last  <= 1'b0;
                beat      <= 0;
            end
            else begin
                if (rgr_valid && rgr_ready)
                    rgr_valid <= 1'b0;
                if (res_valid && res_ready) begin
                    beat      <= beat + 1;
                    res_data  <= 64'(beat + 1);
                    res_last  <= beat == 1;
                    res_valid <= beat < 2;
                end
            end
        end
    end

    // Ring node
    logic        expect_header;
    logic        claimed;
    logic        claimed_write;
    logic [15:0] written;

    always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
            ring_out_valid <= 1'b0;
            expect_header  <= 1'b1;
            claimed        <= 1'b0;
            written        <= 16'd0;
        end
        else begin
            ring_out_valid <= ring_in_valid;
            ring_out_data  <= ring_in_data;
            if (ring_in_valid) begin
                expect_header <= ~expect_header;
                if (expect_header) begin
                    claimed       <= ring_in_data[14:11] == 4'd1;
                    claimed_write <= ring_in_data[15];
                    if (ring_in_data[14:11] != 4'd0)
                        ring_out_data[14:11] <= ring_in_data[14:11] - 4'd1;
                end
                else if (claimed && claimed_write)
                    written <= ring_in_data;
                else if (claimed)
                    ring_out_data <= written;
            end
        end
    end

    // Scan
    always_ff @(posedge core_clk) begin
        if (scan_en && scan_mode)
            scan_out <= scan_in;
    end

endmodule
