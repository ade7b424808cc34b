// ===========================================================================
// ppe_reset_sync.sv   Reset synchronizer with two delay flops
// ===========================================================================
module ppe_reset_sync (
    input  logic clk,
    input  logic rst_n,
    output logic rst
);

    logic release_first;
    logic release_second;
    logic delay_first;

    // Synchronizer, the only asynchronous clear of the design
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_first  <= 1'b0;
            release_second <= 1'b0;
        end else begin
            release_first  <= 1'b1;
            release_second <= release_first;
        end
    end

    // Delay stages on the ungated clock
    always_ff @(posedge clk) begin
        delay_first <= ~release_second;
        rst         <= delay_first;
    end

endmodule
