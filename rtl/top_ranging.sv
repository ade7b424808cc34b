// ===========================================================================
// top_ranging.sv   Ranging record collection and west output
// ===========================================================================

module top_ranging (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [7:0]   rgr_valid,
    input  logic [391:0] rgr_data,
    output logic [7:0]   rgr_ready,
    output logic         rng_valid,
    output logic [51:0]  rng_data
);

    // Requests
    logic [7:0] request;

    always_ff @(posedge clk) begin
        if (rst)
            request <= 8'd0;
        else
            request <= rgr_valid;
    end

    // Selection
    //
    // The request vector is a cycle old, so the channel just served still
    // shows as waiting in the cycle after its transfer. The settle state
    // skips that cycle.
    typedef enum logic [1:0] {
        SELECT,
        TRANSFER,
        SETTLE
    } state_t;

    state_t     state;
    logic [7:0] lowest;
    logic [2:0] lowest_channel;
    logic [2:0] channel;

    always_comb begin
        lowest         = 8'd0;
        lowest_channel = 3'd0;
        for (int c = 7; c >= 0; c--) begin
            if (request[c]) begin
                lowest         = 8'd1 << c;
                lowest_channel = 3'(c);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            state <= SELECT;
        else if (state == SELECT && request != 8'd0)
            state <= TRANSFER;
        else if (state == TRANSFER)
            state <= SETTLE;
        else
            state <= SELECT;
    end

    always_ff @(posedge clk) begin
        if (rst)
            rgr_ready <= 8'd0;
        else if (state == SELECT)
            rgr_ready <= lowest;
        else
            rgr_ready <= 8'd0;
    end

    always_ff @(posedge clk) begin
        if (state == SELECT)
            channel <= lowest_channel;
    end

    // Gather
    //
    // The granted tile holds its record until the transfer, which is the
    // edge that loads the gather register.
    logic [48:0] selected;
    logic        transfer;
    logic        gather_clk;
    logic        gather_valid;
    logic [51:0] gather_data;

    always_comb begin
        selected = 49'd0;
        for (int c = 0; c < 8; c++) begin
            selected = selected | (rgr_data[49*c +: 49] & {49{rgr_ready[c]}});
        end
    end

    assign transfer = |(rgr_ready & rgr_valid);

    ppe_clock_gate u_gather_gate (
        .clk       (clk),
        .enable    (transfer | rst),
        .scan_en   (scan_en),
        .gated_clk (gather_clk)
    );

    always_ff @(posedge clk) begin
        if (rst)
            gather_valid <= 1'b0;
        else
            gather_valid <= transfer;
    end

    always_ff @(posedge gather_clk) begin
        gather_data <= {selected, channel};
    end

    // Last spine stage
    logic        last_clk;
    logic        last_valid;
    logic [51:0] last_data;

    ppe_clock_gate u_last_gate (
        .clk       (clk),
        .enable    (gather_valid | last_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (last_clk)
    );

    always_ff @(posedge last_clk) begin
        if (rst)
            last_valid <= 1'b0;
        else
            last_valid <= gather_valid;
    end

    always_ff @(posedge last_clk) begin
        last_data <= gather_data;
    end

    // West output
    logic output_clk;

    ppe_clock_gate u_output_gate (
        .clk       (clk),
        .enable    (last_valid | rng_valid | rst),
        .scan_en   (scan_en),
        .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
        if (rst)
            rng_valid <= 1'b0;
        else
            rng_valid <= last_valid;
    end

    always_ff @(posedge output_clk) begin
        rng_data <= last_data;
    end

endmodule
