// ===========================================================================
// top_tb.sv   Unit test: top wiring, resets at the pins, scan chains
// ===========================================================================

module top_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic core_clk = 1'b0;
    logic ring_clk = 1'b0;

    always #0.488 core_clk = ~core_clk;
    always #5.0 ring_clk = ~ring_clk;

    logic        core_rst_n;
    logic        ring_rst_n;
    logic        fft_valid;
    logic [49:0] fft_data;
    logic        rng_valid;
    logic [51:0] rng_data;
    logic        m_axis_tvalid;
    logic        m_axis_tready;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tlast;
    logic [2:0]  m_axis_tid;
    logic        ring_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic        scan_en;
    logic        scan_mode;
    logic [9:0]  scan_in;
    logic [9:0]  scan_out;
    localparam logic [9:0] scan_in_pulse = 10'h1A5;

    ppe_top dut (
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .fft_valid      (fft_valid),
        .fft_data       (fft_data),
        .rng_valid      (rng_valid),
        .rng_data       (rng_data),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tid     (m_axis_tid),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (scan_en),
        .scan_mode      (scan_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    int errors = 0;

    task automatic fail(string message);
        $error("%s", message);
        errors++;
    endtask

    // Stream and ranging monitors
    int          responses [$];
    logic [46:0] headers [8];
    int          records [$];
    logic [51:0] record_data [8];

    always @(posedge core_clk) begin
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            if (m_axis_tdata[63:47] == 17'd0 && m_axis_tdata[45] && !m_axis_tlast)
                headers[m_axis_tid] = m_axis_tdata[46:0];
            if (m_axis_tlast)
                responses.push_back(int'(m_axis_tid));
        end
        if (rng_valid === 1'b1) begin
            records.push_back(int'(rng_data[2:0]));
            record_data[rng_data[2:0]] = rng_data;
        end
    end

    // Bus words
    task automatic bus_word(int channel, int index, bit start, bit last, bit probe);
        @(negedge core_clk);
        fft_valid = 1'b1;
        fft_data  = {probe, last, start, 3'(channel), 12'(index), 16'(channel * 100 + index), 16'(index)};
    endtask

    task automatic bus_idle(int cycles);
        repeat (cycles) begin
            @(negedge core_clk);
            fft_valid = 1'b0;
        end
    endtask

    // Ring frames, returning the data word as it left ring_out
    task automatic ring_frame(bit write, int node, logic [7:0] address, logic [15:0] data,
                              output logic [15:0] result, output int latency);
        int sent;
        int count;
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = {write, 4'(node), 3'b000, address};
        @(negedge ring_clk);
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        count   = 0;
        latency = 0;
        while (count < 2 && latency < 30) begin
            @(posedge ring_clk);
            #0.1;
            latency++;
            if (ring_out_valid === 1'b1) begin
                count++;
                result = ring_out_data;
            end
        end
        // Counted from the edge that took the data word
        latency = latency + 1;
    endtask

    int          edges;
    logic [15:0] value;
    int          latency;

    initial begin
        core_rst_n    = 1'b0;
        ring_rst_n    = 1'b0;
        fft_valid     = 1'b0;
        fft_data      = '0;
        m_axis_tready = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        scan_en       = 1'b0;
        scan_mode     = 1'b0;
        scan_in       = '0;
        repeat (3) @(negedge ring_clk);
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (3) @(negedge ring_clk);

        // One probe symbol on every channel, each with a band edge
        for (int c = 0; c < 8; c++) begin
            for (int k = 0; k < 6; k++)
                bus_word(c, k, k == 0, k == 5, k >= 1);
        end
        bus_idle(200);
        if (responses.size() != 8)
            fail($sformatf("%0d responses, expected 8", responses.size()));
        for (int c = 0; c < 8; c++) begin
            if (responses.size() == 8 && responses[c] != c)
                fail($sformatf("response %0d from channel %0d", c, responses[c]));
            if (headers[c] !== {1'b1, 1'b1, 1'b0, 12'd5, 16'(c * 100 + 5), 16'd5})
                fail($sformatf("channel %0d: marker %h", c, headers[c]));
            if (record_data[c] !== {2'b10, 1'b1, 1'b1, 1'b0, 12'd5, 16'(c * 100 + 5), 16'd5, 3'(c)})
                fail($sformatf("channel %0d: record %h", c, record_data[c]));
        end
        if (records.size() != 8)
            fail($sformatf("%0d ranging records, expected 8", records.size()));
        if (dut.u_tile_3.first_word !== {1'b1, 1'b0, 1'b1, 12'd1, 16'd301, 16'd1})
            fail($sformatf("tile 3: first word %h, start not carried", dut.u_tile_3.first_word));

        // Ring: top identifier, then each tile by node field c + 1
        ring_frame(1'b0, 0, 8'h00, 16'h0000, value, latency);
        if (value !== 16'h5050 || latency != 11)
            fail($sformatf("ID %h after %0d cycles", value, latency));
        for (int c = 0; c < 8; c++)
            ring_frame(1'b1, c + 1, 8'h01, 16'(16'h1000 + c), value, latency);
        if (dut.u_tile_0.written !== 16'h1000 || dut.u_tile_5.written !== 16'h1005
            || dut.u_tile_7.written !== 16'h1007)
            fail("tile ring writes misplaced");
        ring_frame(1'b0, 7, 8'h01, 16'h0000, value, latency);
        if (value !== 16'h1006)
            fail($sformatf("tile 6 read %h", value));
        ring_frame(1'b0, 0, 8'h02, 16'h0000, value, latency);
        if (value !== 16'd8)
            fail($sformatf("RESPONSES %0d, expected 8", value));

        // Disabled tile receives nothing
        ring_frame(1'b1, 0, 8'h01, 16'h00FB, value, latency);
        repeat (2) @(negedge ring_clk);
        for (int k = 0; k < 6; k++)
            bus_word(2, k, k == 0, k == 5, 1'b1);
        bus_idle(40);
        if (dut.u_tile_2.word_count != 5)
            fail($sformatf("disabled tile 2 received %0d words", dut.u_tile_2.word_count));
        ring_frame(1'b1, 0, 8'h01, 16'h00FF, value, latency);

        // Core reset: m_axis_tvalid falls at the third edge
        m_axis_tready = 1'b0;
        for (int k = 0; k < 6; k++)
            bus_word(4, k, k == 0, k == 5, 1'b1);
        bus_idle(40);
        if (m_axis_tvalid !== 1'b1)
            fail("no stalled beat before the core reset");
        #0.2;
        core_rst_n = 1'b0;
        edges = 0;
        while (m_axis_tvalid === 1'b1 && edges < 10) begin
            @(posedge core_clk);
            #0.05;
            edges++;
        end
        if (edges != 3)
            fail($sformatf("m_axis_tvalid fell at edge %0d", edges));
        m_axis_tready = 1'b1;
        repeat (20) @(negedge core_clk);

        // Core reset release: the word at the fifth edge is the first taken
        fork
            begin
                for (int k = 0; k < 20; k++)
                    bus_word(1, k, 1'b0, 1'b0, 1'b1);
            end
            begin
                @(negedge core_clk);
                @(negedge core_clk);
                #0.2;
                core_rst_n = 1'b1;
            end
        join
        bus_idle(20);
        // The word driven before the nth edge after the release has index n
        if (dut.u_tile_1.first_word[43:32] !== 12'd5)
            fail($sformatf("first word after core reset has index %0d", dut.u_tile_1.first_word[43:32]));
        if (dut.u_tile_1.word_count != 15)
            fail($sformatf("tile 1 took %0d words after core reset", dut.u_tile_1.word_count));

        // Ring reset: ring_out_valid falls at the third edge, and the word at
        // the fifth edge after the release is the first taken
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = 16'h0000;
        repeat (14) @(negedge ring_clk);
        if (ring_out_valid !== 1'b1)
            fail("ring idle before the ring reset");
        #0.5;
        ring_rst_n = 1'b0;
        edges = 0;
        while (ring_out_valid === 1'b1 && edges < 10) begin
            @(posedge ring_clk);
            #0.1;
            edges++;
        end
        if (edges != 3)
            fail($sformatf("ring_out_valid fell at edge %0d", edges));
        repeat (6) @(negedge ring_clk);
        #0.5;
        ring_rst_n = 1'b1;
        // Word k is driven before the edge k + 1 after the release
        for (int k = 1; k <= 6; k++) begin
            @(negedge ring_clk);
            ring_in_data = 16'(k);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        edges = 0;
        while (ring_out_valid !== 1'b1 && edges < 30) begin
            @(posedge ring_clk);
            #0.1;
            edges++;
        end
        if (ring_out_data !== 16'd4)
            fail($sformatf("first ring word after reset %0d, expected 4", ring_out_data));

        // Scan chains: each core_clk chain through the seven chains of its
        // own tile, whose last one is left for the top's own registers;
        // chain 7 through every tile in channel order. A one-cycle pulse on
        // the chains with ones must reach the ends after exactly 7 and 8
        // shifts.
        scan_en   = 1'b1;
        scan_mode = 1'b1;
        scan_in   = '0;
        repeat (8) @(negedge core_clk);
        scan_in   = 10'h1A5;
        @(negedge core_clk);
        scan_in   = '0;
        for (int shift = 2; shift <= 9; shift++) begin
            @(negedge core_clk);
            if (shift == 6 && dut.tile_scan_out[5] !== 1'b1)
                fail("chain 0 within tile 0 shorter or longer than six");
            if ({dut.tile_scan_out[62], dut.tile_scan_out[54], dut.tile_scan_out[46], dut.tile_scan_out[38],
                 dut.tile_scan_out[30], dut.tile_scan_out[22], dut.tile_scan_out[14], dut.tile_scan_out[6]}
                !== (shift == 7 ? {scan_in_pulse[8], scan_in_pulse[6:0]} : 8'h00))
                fail($sformatf("core_clk chain ends of the tiles after %0d shifts", shift));
            if (scan_out !== (shift == 8 ? 10'h080 : 10'h000))
                fail($sformatf("scan_out %h after %0d shifts", scan_out, shift));
        end
        scan_en   = 1'b0;
        scan_mode = 1'b0;

        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
