// ===========================================================================
// tile_pattern.sv   Pattern generator jump-ahead by three index bits
// ===========================================================================
module tile_pattern #(
    parameter int FIRST_BIT = 0
) (
    input  logic [11:0] state_in,
    input  logic [2:0]  index_bits,
    output logic [11:0] state_out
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

    // Columns of the jump matrix A^(2^bit)
    function automatic logic [143:0] jump_columns(input int bit_position);
        logic [143:0] columns;
        for (int i = 0; i < 12; i++) begin
            columns[12*i +: 12] = advance(12'(1) << i, 1 << bit_position);
        end
        return columns;
    endfunction

    localparam logic [143:0] JUMP_0 = jump_columns(FIRST_BIT);
    localparam logic [143:0] JUMP_1 = jump_columns(FIRST_BIT + 1);
    localparam logic [143:0] JUMP_2 = jump_columns(FIRST_BIT + 2);

    function automatic logic [11:0] apply(input logic [143:0] columns, input logic [11:0] state);
        logic [11:0] result;
        result = '0;
        for (int i = 0; i < 12; i++) begin
            result = result ^ (columns[12*i +: 12] & {12{state[i]}});
        end
        return result;
    endfunction

    logic [11:0] after_first;
    logic [11:0] after_second;

    assign after_first  = index_bits[0] ? apply(JUMP_0, state_in) : state_in;
    assign after_second = index_bits[1] ? apply(JUMP_1, after_first) : after_first;
    assign state_out    = index_bits[2] ? apply(JUMP_2, after_second) : after_second;

endmodule
