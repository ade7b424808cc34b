// ===========================================================================
// tile_tb.sv   One tile from reset to its response, golden cases
// ===========================================================================
`timescale 1ps/1ps
module tile_tb;

    logic        core_clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        core_rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        in_valid = 1'b0;
    logic [46:0] in_data = '0;
    logic        res_valid;
    logic        res_ready = 1'b0;
    logic [63:0] res_data;
    logic        res_last;
    logic        rgr_valid;
    logic        rgr_ready = 1'b1;
    logic [48:0] rgr_data;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [7:0]  scan_out;

    logic [63:0] parameters [8];
    logic [49:0] stimulus [8192];
    logic [63:0] expected [4200];
    string       case_path;
    int          errors = 0;
    int          beats = 0;
    int          records = 0;
    int          n_size;
    longint      enables_start;
    longint      cycles = 0;
    longint      last_in_cycle = 0;
    longint      last_beat_cycle = 0;

    always #488 core_clk = ~core_clk;
    always #5000 ring_clk = ~ring_clk;

    ppe_tile dut (
        .core_clk       (core_clk),
        .ring_clk       (ring_clk),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n),
        .in_valid       (in_valid),
        .in_data        (in_data),
        .res_valid      (res_valid),
        .res_ready      (res_ready),
        .res_data       (res_data),
        .res_last       (res_last),
        .rgr_valid      (rgr_valid),
        .rgr_ready      (rgr_ready),
        .rgr_data       (rgr_data),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .scan_en        (1'b0),
        .scan_mode      (1'b0),
        .scan_in        (8'd0),
        .scan_out       (scan_out)
    );

    always @(posedge core_clk) cycles++;

    // Results, with the output stalled now and then
    always @(negedge core_clk) begin
        res_ready <= ($urandom_range(0, 3) != 0);
    end

    always @(posedge core_clk) begin
        if (res_valid && res_ready) begin
            if (res_data !== expected[beats + 1] || res_last !== (beats == n_size)) begin
                errors++;
                if (errors < 10)
                    $display("FAIL beat %0d: %h last %b, expected %h", beats, res_data, res_last,
                             expected[beats + 1]);
            end
            beats++;
            last_beat_cycle = cycles;
        end
        if (rgr_valid && rgr_ready) begin
            if (rgr_data !== 49'(expected[0] >> 3)) begin
                errors++;
                $display("FAIL ranging %h, expected %h", rgr_data, 49'(expected[0] >> 3));
            end
            records++;
        end
    end

    task automatic ring_write(input logic [7:0] address, input logic [15:0] value);
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_data  <= {1'b1, 4'd1, 3'd0, address};
        @(negedge ring_clk);
        ring_in_data  <= value;
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
    endtask

    initial begin
        logic [2:0] channel;
        logic       start_pending;
        logic       symbol_has_probe;
        int         words;

        if (!$value$plusargs("case=%s", case_path)) begin
            $display("TEST FAIL tile: no +case");
            $finish;
        end
        for (int n = 0; n < 8192; n++) stimulus[n] = '1;
        $readmemh({case_path, "_parameters.hex"}, parameters);
        $readmemh({case_path, "_stimulus.hex"}, stimulus);
        $readmemh({case_path, "_expected.hex"}, expected);
        channel = 3'(parameters[0]);
        n_size  = int'(parameters[1]);

        repeat (20) @(negedge core_clk);
        core_rst_n <= 1'b1;
        ring_rst_n <= 1'b1;
        @(negedge dut.rst);
        enables_start = ppe_bench_pkg::bank_writes + ppe_bench_pkg::bank_reads;
        repeat (6) @(negedge ring_clk);

        // Configuration over the ring
        ring_write(8'h01, 16'(parameters[2] - 1));
        ring_write(8'h02, 16'(parameters[3]));
        ring_write(8'h03, 16'(parameters[4]));
        repeat (300) @(negedge core_clk);
        if (ppe_bench_pkg::bank_writes + ppe_bench_pkg::bank_reads - enables_start != 2048) begin
            $display("FAIL clear: %0d enables", ppe_bench_pkg::bank_writes + ppe_bench_pkg::bank_reads
                     - enables_start);
            errors++;
        end
        enables_start = ppe_bench_pkg::bank_writes + ppe_bench_pkg::bank_reads;

        // FFT bus as the top forwards it to this channel's tile
        start_pending    = 1'b0;
        symbol_has_probe = 1'b0;
        words = 0;
        while (words < 8192 && stimulus[words] != '1) words++;
        for (int n = 0; n < words; n++) begin
            logic [49:0] word;
            word = stimulus[n];
            @(negedge core_clk);
            in_valid <= 1'b0;
            if (word[46:44] == channel) begin
                if (word[47]) start_pending = 1'b1;
                if (word[49]) symbol_has_probe = 1'b1;
                if (word[49] || (word[48] && symbol_has_probe)) begin
                    in_valid      <= 1'b1;
                    in_data       <= {word[49], word[48], start_pending, word[43:0]};
                    start_pending = 1'b0;
                    last_in_cycle = cycles;
                end
                if (word[48]) symbol_has_probe = 1'b0;
            end
        end
        @(negedge core_clk);
        in_valid <= 1'b0;

        fork
            wait (beats == n_size + 1);
            begin
                repeat (200000) @(negedge core_clk);
                $display("FAIL: timeout with %0d beats", beats);
                errors++;
            end
        join_any
        repeat (10) @(negedge core_clk);

        if (records != 1) begin
            $display("FAIL: %0d ranging records", records);
            errors++;
        end
        if (ppe_bench_pkg::bank_writes + ppe_bench_pkg::bank_reads - enables_start != parameters[6]) begin
            $display("FAIL: %0d bank enables, expected %0d",
                     ppe_bench_pkg::bank_writes + ppe_bench_pkg::bank_reads - enables_start, parameters[6]);
            errors++;
        end
        $display("finalize cycles %0d", last_beat_cycle - last_in_cycle);
        if (errors == 0) $display("TEST PASS tile %s", case_path);
        else $display("TEST FAIL tile %s (%0d errors)", case_path, errors);
        $finish;
    end

endmodule
