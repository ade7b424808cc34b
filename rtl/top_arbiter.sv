// ===========================================================================
// top_arbiter.sv   Round-robin response arbiter and spine pipeline
// ===========================================================================

module top_arbiter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [7:0]   res_valid,
    input  logic [511:0] res_data,
    input  logic [7:0]   res_last,
    output logic [7:0]   res_ready,
    output logic         out_valid,
    input  logic         out_ready,
    output logic [67:0]  out_data
);

    // Requests
    logic [7:0] request;

    always_ff @(posedge clk) begin
        if (rst)
            request <= 8'd0;
        else
            request <= res_valid;
    end

    // Round robin
    //
    // Channels above the one last granted come first, then the rest from
    // channel 0 up. The mask of channels above is kept as a register.
    logic [7:0] above_mask;
    logic [7:0] above;
    logic [7:0] first_pick;
    logic [7:0] wrap_pick;
    logic [7:0] pick;
    logic [2:0] pick_channel;

    assign above = request & above_mask;

    always_comb begin
        first_pick = 8'd0;
        wrap_pick  = 8'd0;
        for (int c = 7; c >= 0; c--) begin
            if (above[c])
                first_pick = 8'd1 << c;
            if (request[c])
                wrap_pick = 8'd1 << c;
        end
    end

    assign pick = (above != 8'd0) ? first_pick : wrap_pick;

    always_comb begin
        pick_channel = 3'd0;
        for (int c = 0; c < 8; c++) begin
            if (pick[c])
                pick_channel = 3'(c);
        end
    end

    // Grant of whole responses
    //
    // After a response's last beat the request vector is a cycle old, so the
    // settle state waits one cycle before the next pick.
    typedef enum logic [1:0] {
        PICK,
        GRANTED,
        SETTLE
    } state_t;

    state_t     state;
    logic [7:0] grant;
    logic [7:0] grant_next;
    logic [2:0] grant_channel;
    logic       accept;
    logic       accept_last;

    assign accept      = |(res_valid & res_ready);
    assign accept_last = |(res_valid & res_ready & res_last);

    always_comb begin
        if (state == PICK)
            grant_next = pick;
        else if (state == GRANTED && accept_last)
            grant_next = 8'd0;
        else
            grant_next = grant;
    end

    always_ff @(posedge clk) begin
        if (rst)
            state <= PICK;
        else if (state == PICK && pick != 8'd0)
            state <= GRANTED;
        else if (state == GRANTED && accept_last)
            state <= SETTLE;
        else if (state == SETTLE)
            state <= PICK;
    end

    always_ff @(posedge clk) begin
        if (rst)
            grant <= 8'd0;
        else
            grant <= grant_next;
    end

    // Channels above the pick
    logic [7:0] pick_above;
    logic       pick_below;

    always_comb begin
        pick_below = 1'b0;
        for (int c = 0; c < 8; c++) begin
            pick_above[c] = pick_below;
            pick_below    = pick_below | pick[c];
        end
    end

    always_ff @(posedge clk) begin
        if (rst)
            above_mask <= 8'd0;
        else if (state == PICK && pick != 8'd0)
            above_mask <= pick_above;
    end

    always_ff @(posedge clk) begin
        if (state == PICK)
            grant_channel <= pick_channel;
    end

    // Gather into the first stage
    logic [64:0] selected;
    logic        gather_ready;

    always_comb begin
        selected = 65'd0;
        for (int c = 0; c < 8; c++) begin
            selected = selected | ({res_last[c], res_data[64*c +: 64]} & {65{grant[c]}});
        end
    end

    assign res_ready = grant & {8{gather_ready}};

    logic        middle_valid;
    logic        middle_ready;
    logic [67:0] middle_data;

    top_skid_buffer #(
        .WIDTH (68)
    ) u_gather_stage (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (accept),
        .in_ready  (gather_ready),
        .in_data   ({selected[64], grant_channel, selected[63:0]}),
        .out_valid (middle_valid),
        .out_ready (middle_ready),
        .out_data  (middle_data)
    );

    // Spine stage towards the east

    top_skid_buffer #(
        .WIDTH (68)
    ) u_spine_stage (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (middle_valid),
        .in_ready  (middle_ready),
        .in_data   (middle_data),
        .out_valid (out_valid),
        .out_ready (out_ready),
        .out_data  (out_data)
    );

endmodule
