// ===========================================================================
// ingest_tb.sv   Unit test of ingest with the banks against the model
// ===========================================================================
`timescale 1ns/1ps
module ingest_tb;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic         take = 1'b0;
    logic         first_symbol = 1'b1;
    logic [11:0]  seed = '0;
    logic [46:0]  item = '0;
    logic         clear = 1'b0;
    logic [7:0]   clear_address = '0;
    logic         bench_read = 1'b0;
    logic [10:0]  bench_word = '0;

    logic         ingest_rd_en;
    logic [10:0]  ingest_rd_word;
    logic         ingest_wr_en;
    logic [10:0]  ingest_wr_word;
    logic [127:0] ingest_wr_data;
    logic         idle;
    logic [127:0] rd_data;

    logic [63:0]  items [32768];
    logic [127:0] words [2048];
    string        case_path;
    int           errors = 0;
    int           count;
    longint       enables_before;
    longint       enables_expected;

    always #1 clk = ~clk;

    tile_ingest u_ingest (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .take         (take),
        .first_symbol (first_symbol),
        .seed         (seed),
        .subcarrier   (item[43:0]),
        .probe_flag   (item[46]),
        .last_flag    (item[45]),
        .rd_en        (ingest_rd_en),
        .rd_word      (ingest_rd_word),
        .rd_data      (rd_data),
        .wr_en        (ingest_wr_en),
        .wr_word      (ingest_wr_word),
        .wr_data      (ingest_wr_data),
        .idle         (idle)
    );

    tile_banks u_banks (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .clear         (clear),
        .clear_address (clear_address),
        .rd_en         (ingest_rd_en | bench_read),
        .rd_word       (bench_read ? bench_word : ingest_rd_word),
        .wr_en         (ingest_wr_en),
        .wr_word       (ingest_wr_word),
        .wr_data       (ingest_wr_data),
        .rd_data       (rd_data),
        .busy          ()
    );

    initial begin
        if (!$value$plusargs("case=%s", case_path)) begin
            $display("TEST FAIL ingest: no +case");
            $finish;
        end
        for (int n = 0; n < 32768; n++) items[n] = '0;
        $readmemh({case_path, ".items"}, items);
        $readmemh({case_path, ".words"}, words);

        repeat (5) @(negedge clk);
        rst <= 1'b0;
        for (int a = 0; a < 256; a++) begin
            clear         <= 1'b1;
            clear_address <= 8'(a);
            @(negedge clk);
        end
        clear <= 1'b0;
        repeat (4) @(negedge clk);

        // Items at their recorded gaps
        count = 0;
        while (items[count][63:48] != 16'd0) count++;
        seed             = items[count][43:32];
        enables_expected = longint'(items[count][31:0]);
        enables_before   = ppe_bench_pkg::bank_reads + ppe_bench_pkg::bank_writes;
        for (int n = 0; n < count; n++) begin
            repeat (int'(items[n][63:48]) - 1) @(negedge clk);
            take <= 1'b1;
            item <= items[n][46:0];
            @(negedge clk);
            take <= 1'b0;
            if (items[n][45]) first_symbol <= 1'b0;
        end

        while (!idle) @(negedge clk);
        repeat (4) @(negedge clk);
        if (ppe_bench_pkg::bank_reads + ppe_bench_pkg::bank_writes - enables_before != enables_expected) begin
            $display("FAIL: %0d bank enables, expected %0d",
                     ppe_bench_pkg::bank_reads + ppe_bench_pkg::bank_writes - enables_before, enables_expected);
            errors++;
        end

        // Read back every word
        for (int w = 0; w < 2048 + 3; w++) begin
            bench_read <= (w < 2048);
            bench_word <= 11'(w);
            @(negedge clk);
            if (w >= 2 && w < 2050 && rd_data !== words[w-2]) begin
                errors++;
                if (errors < 10) $display("FAIL word %0d: %h, expected %h", w - 2, rd_data, words[w-2]);
            end
        end

        if (errors == 0) $display("TEST PASS ingest %s (%0d items)", case_path, count);
        else $display("TEST FAIL ingest %s (%0d errors)", case_path, errors);
        $finish;
    end

endmodule
