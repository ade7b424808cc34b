// ===========================================================================
// top_skid_buffer.sv   Two-entry stream stage with registered ready
// ===========================================================================

module top_skid_buffer #(
    parameter int WIDTH = 68
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             skid_valid;
    logic             skid_valid_next;
    logic [WIDTH-1:0] skid_data;
    logic             accept;
    logic             main_free;
    logic             main_load;
    logic             skid_load;
    logic             main_clk;
    logic             skid_clk;

    assign in_ready  = ~skid_valid;
    assign accept    = in_valid & ~skid_valid;
    assign main_free = ~out_valid | out_ready;
    assign main_load = main_free & (skid_valid | accept);
    assign skid_load = accept & ~main_free;

    // Control
    always_comb begin
        if (skid_load)
            skid_valid_next = 1'b1;
        else if (main_free)
            skid_valid_next = 1'b0;
        else
            skid_valid_next = skid_valid;
    end

    always_ff @(posedge clk) begin
        if (rst)
            skid_valid <= 1'b0;
        else
            skid_valid <= skid_valid_next;
    end

    always_ff @(posedge clk) begin
        if (rst)
            out_valid <= 1'b0;
        else if (main_free)
            out_valid <= skid_valid | accept;
    end

    // Data
    ppe_clock_gate u_main_gate (
        .clk       (clk),
        .enable    (main_load | rst),
        .scan_en   (scan_en),
        .gated_clk (main_clk)
    );

    ppe_clock_gate u_skid_gate (
        .clk       (clk),
        .enable    (skid_load | rst),
        .scan_en   (scan_en),
        .gated_clk (skid_clk)
    );

    always_ff @(posedge main_clk) begin
        if (skid_valid)
            out_data <= skid_data;
        else
            out_data <= in_data;
    end

    always_ff @(posedge skid_clk) begin
        skid_data <= in_data;
    end

endmodule
