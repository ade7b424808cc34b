// ===========================================================================
// ppe_sram_256x128.sv   Accumulator bank wrapper
// ===========================================================================
module ppe_sram_256x128 (
    input  logic         clk,
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   address,
    input  logic [127:0] write_data,
    output logic [127:0] read_data
);

    fakeram_256x128 u_ram (
        .rd_out  (read_data),
        .addr_in (address),
        .we_in   (we),
        .wd_in   (write_data),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
