// ===========================================================================
// tile_pattern.sv   Pattern generator jump-ahead over a few index bits
// ===========================================================================
module tile_pattern #(
    parameter int FIRST_BIT = 0,
    parameter int BITS      = 3
) (
    input  logic [11:0]     state_in,
    input  logic [BITS-1:0] index_bits,
    output logic [11:0]     state_out
);

    // One step of x^12 + x^9 + x^8 + x^5 + 1
    function automatic logic [11:0] advance(input logic [11:0] state, input int steps);
        logic [11:0] result;
        result = state;
        for (int n = 0; n < steps; n++) begin
            result = {result[10:0], result[11] ^ result[8] ^ result[7] ^ result[4]};
        end
        return result;
    endfunction

    // Columns of A^(v 2^FIRST_BIT) for every value v of the index bits, so
    // that the stage applies one selected matrix instead of a chain.
    function automatic logic [(2**BITS)*144-1:0] jump_table();
        logic [(2**BITS)*144-1:0] table_columns;
        for (int v = 0; v < 2**BITS; v++) begin
            for (int i = 0; i < 12; i++) begin
                table_columns[144*v + 12*i +: 12] = advance(12'(1) << i, v << FIRST_BIT);
            end
        end
        return table_columns;
    endfunction

    localparam logic [(2**BITS)*144-1:0] JUMPS = jump_table();

    logic [143:0] columns;

    assign columns = JUMPS[144*index_bits +: 144];

    always_comb begin
        state_out = '0;
        for (int i = 0; i < 12; i++) begin
            state_out = state_out ^ (columns[12*i +: 12] & {12{state_in[i]}});
        end
    end

endmodule
