// ===========================================================================
// banks_tb.sv   Unit test of the banks: clear, timing, holds, enables
// ===========================================================================
`timescale 1ns/1ps
module banks_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         clear = 1'b0;
    logic [7:0]   clear_address = '0;
    logic         rd_en = 1'b0;
    logic [10:0]  rd_word = '0;
    logic         wr_en = 1'b0;
    logic [10:0]  wr_word = '0;
    logic [127:0] wr_data = '0;
    logic [127:0] rd_data;

    logic [127:0] reference [2048];
    logic [127:0] expected_pipe [4];
    logic         expected_valid [4];
    logic [127:0] held;
    logic         held_valid = 1'b0;
    longint       requests = 0;
    int           errors = 0;
    int           checks = 0;

    always #1 clk = ~clk;

    tile_banks u_banks (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .clear         (clear),
        .clear_address (clear_address),
        .rd_en         (rd_en),
        .rd_word       (rd_word),
        .wr_en         (wr_en),
        .wr_word       (wr_word),
        .wr_data       (wr_data),
        .rd_data       (rd_data),
        .busy          ()
    );

    // Expected read data three cycles after each request
    always @(posedge clk) begin
        for (int i = 3; i > 0; i--) begin
            expected_pipe[i]  <= expected_pipe[i-1];
            expected_valid[i] <= expected_valid[i-1];
        end
        expected_pipe[0]  <= rd_en ? reference[rd_word] : 'x;
        expected_valid[0] <= rd_en;
        if (wr_en) reference[wr_word] <= wr_data;
        if (clear) begin
            for (int b = 0; b < 8; b++) reference[{clear_address, 3'(b)}] <= '0;
        end
    end

    always @(negedge clk) begin
        if (expected_valid[2]) begin
            held       = expected_pipe[2];
            held_valid = 1'b1;
        end
        if (held_valid) begin
            checks++;
            if (rd_data !== held) begin
                errors++;
                if (errors < 10) $display("FAIL at %0t: read %h, expected %h", $time, rd_data, held);
            end
        end
    end

    initial begin
        for (int w = 0; w < 2048; w++) reference[w] = 'x;
        for (int i = 0; i < 4; i++) expected_valid[i] = 1'b0;
        repeat (4) @(negedge clk);
        rst <= 1'b0;

        // Clear all words, eight banks a cycle
        for (int a = 0; a < 256; a++) begin
            @(negedge clk);
            clear         <= 1'b1;
            clear_address <= 8'(a);
            requests += 8;
        end
        @(negedge clk);
        clear <= 1'b0;

        // Random reads and writes, never one bank twice in a cycle
        for (int n = 0; n < 20000; n++) begin
            logic        do_read;
            logic        do_write;
            logic [10:0] read_word;
            logic [10:0] write_word;
            do_read    = ($urandom_range(0, 2) != 0);
            do_write   = ($urandom_range(0, 2) != 0);
            read_word  = 11'($urandom);
            write_word = 11'($urandom);
            if (read_word[2:0] == write_word[2:0]) write_word[0] = ~write_word[0];
            @(negedge clk);
            rd_en   <= do_read;
            rd_word <= read_word;
            wr_en   <= do_write;
            wr_word <= write_word;
            wr_data <= {$urandom, $urandom, $urandom, $urandom};
            if (do_read) requests++;
            if (do_write) requests++;
        end
        @(negedge clk);
        rd_en <= 1'b0;
        wr_en <= 1'b0;
        repeat (6) @(negedge clk);

        if (ppe_bench_pkg::bank_reads + ppe_bench_pkg::bank_writes != requests) begin
            $display("FAIL: %0d enables for %0d accesses",
                     ppe_bench_pkg::bank_reads + ppe_bench_pkg::bank_writes, requests);
            errors++;
        end
        if (errors == 0 && checks > 1000) $display("TEST PASS banks (%0d checks)", checks);
        else $display("TEST FAIL banks (%0d errors, %0d checks)", errors, checks);
        $finish;
    end

endmodule
