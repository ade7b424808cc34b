// ===========================================================================
// sram_tb.sv   Unit test of the bank model and clock gate
// ===========================================================================
`timescale 1ns/1ps
module sram_tb;

    logic         clk = 1'b0;
    logic         ce = 1'b0;
    logic         we = 1'b0;
    logic [7:0]   address = '0;
    logic [127:0] write_data = '0;
    logic [127:0] read_data;
    logic         enable = 1'b0;
    logic         gated_clk;
    int           gated_edges = 0;
    int           errors = 0;

    always #1 clk = ~clk;

    ppe_sram_256x128 u_bank (
        .clk        (clk),
        .ce         (ce),
        .we         (we),
        .address    (address),
        .write_data (write_data),
        .read_data  (read_data)
    );

    ppe_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (1'b0),
        .gated_clk (gated_clk)
    );

    always @(posedge gated_clk) gated_edges++;

    task automatic access(input logic write, input logic [7:0] where, input logic [127:0] value);
        @(negedge clk);
        ce         <= 1'b1;
        we         <= write;
        address    <= where;
        write_data <= value;
        @(posedge clk);
        @(negedge clk);
        ce         <= 1'b0;
        we         <= 1'b0;
    endtask

    task automatic expect_value(input logic [127:0] value, input string what);
        if (read_data !== value) begin
            $display("FAIL %s: read %h", what, read_data);
            errors++;
        end
    endtask

    initial begin
        @(posedge clk);
        access(1'b1, 8'd5, 128'd1);
        access(1'b1, 8'd5, 128'd2);
        access(1'b0, 8'd5, '0);
        expect_value(128'd2, "overwrite");
        @(negedge clk) expect_value({128{1'bx}}, "unknown after a read cycle");
        access(1'b1, 8'd9, {64'hdead, 64'hbeef});
        expect_value({128{1'bx}}, "unknown after a write");
        access(1'b0, 8'd9, '0);
        expect_value({64'hdead, 64'hbeef}, "second word");
        access(1'b0, 8'd7, '0);
        expect_value({128{1'bx}}, "never written");
        if (ppe_bench_pkg::bank_reads != 3 || ppe_bench_pkg::bank_writes != 3) begin
            $display("FAIL counts: %0d reads, %0d writes", ppe_bench_pkg::bank_reads, ppe_bench_pkg::bank_writes);
            errors++;
        end

        // Gate passes exactly the edges whose enable was set in the low phase before
        repeat (3) @(posedge clk);
        enable <= 1'b1;
        repeat (4) @(posedge clk);
        enable <= 1'b0;
        repeat (4) @(posedge clk);
        if (gated_edges != 4) begin
            $display("FAIL gate passed %0d edges", gated_edges);
            errors++;
        end

        if (errors == 0) $display("TEST PASS sram");
        else $display("TEST FAIL sram");
        $finish;
    end

endmodule
