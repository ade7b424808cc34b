// ===========================================================================
// ranging_tb.sv   Unit test: ranging collection order and output
// ===========================================================================

module ranging_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic clk = 1'b0;
    logic rst;

    always #0.5 clk = ~clk;

    logic [7:0]   rgr_valid;
    logic [7:0]   rgr_ready;
    logic [391:0] rgr_data;
    logic         rng_valid;
    logic [51:0]  rng_data;

    top_ranging dut (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .rgr_valid (rgr_valid),
        .rgr_data  (rgr_data),
        .rgr_ready (rgr_ready),
        .rng_valid (rng_valid),
        .rng_data  (rng_data)
    );

    int          tick = 0;
    int          errors = 0;
    logic [48:0] records [8][$];
    logic [51:0] expected [$];
    bit          moved [8];
    int          received = 0;

    // Tile stand-ins hold a record until it moves
    always @(negedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (rgr_valid[c] && !moved[c]) begin
                // held
            end
            else if (rst || records[c].size() == 0) begin
                rgr_valid[c] = 1'b0;
            end
            else begin
                rgr_valid[c]         = 1'b1;
                rgr_data[49*c +: 49] = records[c][0];
            end
            moved[c] = 1'b0;
        end
    end

    // Order: each transfer takes the lowest channel among those that had a
    // record waiting for two cycles or more.
    int waiting_since [8];

    always @(posedge clk) begin
        tick <= tick + 1;
        for (int c = 0; c < 8; c++) begin
            if (rgr_valid[c] && rgr_ready[c]) begin
                for (int d = 0; d < c; d++) begin
                    if (waiting_since[d] >= 0 && tick - waiting_since[d] >= 2) begin
                        $error("channel %0d served before waiting channel %0d", c, d);
                        errors++;
                    end
                end
                expected.push_back({records[c][0], 3'(c)});
                void'(records[c].pop_front());
                moved[c] = 1'b1;
                waiting_since[c] = -1;
            end
            else if (rgr_valid[c] && waiting_since[c] < 0) begin
                waiting_since[c] = tick;
            end
        end
        if ($countones(rgr_ready) > 1) begin
            $error("ready to several tiles at tick %0d", tick);
            errors++;
        end
        if (rng_valid === 1'b1) begin
            if (expected.size() == 0 || rng_data !== expected[0]) begin
                $error("ranging record %h at tick %0d not expected", rng_data, tick);
                errors++;
            end
            else begin
                void'(expected.pop_front());
                received++;
            end
        end
        else if (rng_valid !== 1'b0 && rst === 1'b0) begin
            $error("rng_valid unknown at tick %0d", tick);
            errors++;
        end
    end

    initial begin
        int total;
        rst       = 1'b1;
        rgr_valid = '0;
        rgr_data  = '0;
        total     = 0;
        for (int c = 0; c < 8; c++) begin
            moved[c]         = 1'b0;
            waiting_since[c] = -1;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (3) @(negedge clk);

        // All eight at once, then random arrivals
        for (int c = 0; c < 8; c++)
            records[c].push_back(49'({$urandom, $urandom}));
        total += 8;
        repeat (40) @(negedge clk);
        for (int k = 0; k < 300; k++) begin
            int c;
            c = $urandom_range(0, 7);
            records[c].push_back(49'({$urandom, $urandom}));
            total++;
            repeat ($urandom_range(0, 6)) @(negedge clk);
        end
        repeat (4000) @(negedge clk);

        if (received != total || expected.size() != 0) begin
            $error("%0d of %0d records received", received, total);
            errors++;
        end
        $display("ranging: %0d records", received);
        if (errors == 0)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
