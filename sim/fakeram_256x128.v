// ===========================================================================
// fakeram_256x128.v   Bank model: overwriting writes, one-cycle reads
// ===========================================================================
module fakeram_256x128 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg [127:0] rd_out;
    input      [7:0]   addr_in;
    input              we_in;
    input      [127:0] wd_in;
    input              clk;
    input              ce_in;

    reg [127:0] mem [0:255];

    integer word;
    integer seed;
    reg     defined;

    // The array starts unknown, as the macro does at power-up. Power runs
    // alone give +bank_seed=N: the array and the output then start at seeded
    // random values and the output holds between reads, as silicon does, so
    // that no net of the activity is unknown.
    initial begin
        defined = $value$plusargs("bank_seed=%d", seed);
        if (defined)
            seed = seed ^ $urandom;
        for (word = 0; word < 256; word = word + 1)
            mem[word] = defined ? {$random(seed), $random(seed), $random(seed), $random(seed)} : {128{1'bx}};
        rd_out = defined ? {$random(seed), $random(seed), $random(seed), $random(seed)} : {128{1'bx}};
    end

    always @(posedge clk) begin
        if (!defined)
            rd_out <= {128{1'bx}};
        if (ce_in === 1'b1) begin
            if (we_in === 1'b1 && ^addr_in !== 1'bx) begin
                mem[addr_in] <= wd_in;
                ppe_bench_pkg::bank_writes = ppe_bench_pkg::bank_writes + 1;
            end else if (we_in === 1'b0 && ^addr_in !== 1'bx) begin
                rd_out <= mem[addr_in];
                ppe_bench_pkg::bank_reads = ppe_bench_pkg::bank_reads + 1;
            end else begin
                // Unknown control or address while enabled corrupts the array
                for (word = 0; word < 256; word = word + 1)
                    mem[word] <= {128{1'bx}};
            end
        end else if (ce_in !== 1'b0) begin
            for (word = 0; word < 256; word = word + 1)
                mem[word] <= {128{1'bx}};
        end
    end

endmodule
