// ===========================================================================
// top_ring_master.sv   South ring port and the top's register node
// ===========================================================================

module top_ring_master (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        ring_in_valid,
    input  logic [15:0] ring_in_data,
    output logic        ring_out_valid,
    output logic [15:0] ring_out_data,
    output logic        chain_out_valid,
    output logic [15:0] chain_out_data,
    input  logic        chain_in_valid,
    input  logic [15:0] chain_in_data,
    output logic        register_write,
    output logic [7:0]  register_address,
    output logic [7:0]  register_write_data,
    input  logic [15:0] register_read_data
);

    // Input port register
    logic        port_clk;
    logic        port_valid;
    logic [15:0] port_data;

    ppe_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (ring_in_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (port_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            port_valid <= 1'b0;
        else
            port_valid <= ring_in_valid;
    end

    always_ff @(posedge port_clk) begin
        port_data <= ring_in_data;
    end

    // Frame position
    //
    // Valid words alternate header and data from the ring reset on.
    logic expect_header;
    logic header;
    logic data_word;
    logic claimed;
    logic claimed_write;

    assign header    = port_valid & expect_header;
    assign data_word = port_valid & ~expect_header;

    always_ff @(posedge clk) begin
        if (rst)
            expect_header <= 1'b1;
        else if (port_valid)
            expect_header <= ~expect_header;
    end

    always_ff @(posedge clk) begin
        if (rst)
            claimed <= 1'b0;
        else if (header)
            claimed <= port_data[14:11] == 4'd0;
    end

    // A header with any of bits 10:8 set addresses no register.
    logic claimed_reserved;

    always_ff @(posedge clk) begin
        if (header) begin
            claimed_write    <= port_data[15];
            claimed_reserved <= |port_data[10:8];
            register_address <= port_data[7:0];
        end
    end

    // Register access
    assign register_write      = data_word & claimed & claimed_write & ~claimed_reserved;
    assign register_write_data = port_data[7:0];

    // Node register
    logic node_clk;

    ppe_clock_gate u_node_gate (
        .clk       (clk),
        .enable    (port_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (node_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            chain_out_valid <= 1'b0;
        else
            chain_out_valid <= port_valid;
    end

    always_ff @(posedge node_clk) begin
        if (data_word & claimed & ~claimed_write & claimed_reserved)
            chain_out_data <= '0;
        else if (data_word & claimed & ~claimed_write)
            chain_out_data <= register_read_data;
        else
            chain_out_data <= port_data;
    end

    // Output port register
    logic out_clk;

    ppe_clock_gate u_out_gate (
        .clk       (clk),
        .enable    (chain_in_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (out_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            ring_out_valid <= 1'b0;
        else
            ring_out_valid <= chain_in_valid;
    end

    always_ff @(posedge out_clk) begin
        ring_out_data <= chain_in_data;
    end

endmodule
