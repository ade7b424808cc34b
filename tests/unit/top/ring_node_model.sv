// ===========================================================================
// ring_node_model.sv   Tile ring node stand-in for the ring unit test
// ===========================================================================

module ring_node_model #(
    parameter int INDEX = 0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        in_valid,
    input  logic [15:0] in_data,
    output logic        out_valid,
    output logic [15:0] out_data,
    output logic        write_seen,
    output logic [7:0]  write_address,
    output logic [15:0] write_data
);

    logic       expect_header;
    logic       claimed;
    logic       claimed_write;
    logic [7:0] address;

    always_ff @(posedge clk) begin
        write_seen <= 1'b0;
        if (rst) begin
            out_valid     <= 1'b0;
            expect_header <= 1'b1;
            claimed       <= 1'b0;
        end
        else begin
            out_valid <= in_valid;
            out_data  <= in_data;
            if (in_valid) begin
                expect_header <= ~expect_header;
                if (expect_header) begin
                    claimed       <= in_data[14:11] == 4'd1;
                    claimed_write <= in_data[15];
                    address       <= in_data[7:0];
                    if (in_data[14:11] != 4'd0)
                        out_data[14:11] <= in_data[14:11] - 4'd1;
                end
                else if (claimed && claimed_write) begin
                    write_seen    <= 1'b1;
                    write_address <= address;
                    write_data    <= in_data;
                end
                else if (claimed) begin
                    out_data <= 16'hC000 | 16'(INDEX << 8) | 16'(address);
                end
            end
        end
    end

endmodule
