// ===========================================================================
// top_output_fifo.sv   Result FIFO and east AXI4-Stream registers
// ===========================================================================

module top_output_fifo (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    output logic        in_ready,
    input  logic [67:0] in_data,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready,
    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tlast,
    output logic [2:0]  m_axis_tid,
    output logic        response_sent
);

    // Pointers and fill level
    logic [4:0]  write_pointer;
    logic [31:0] read_select;
    logic [5:0]  count;
    logic        push;
    logic        pop;
    logic        head_valid;
    logic        head_taken;

    assign push = in_valid & in_ready;
    assign pop  = head_valid & head_taken;

    always_ff @(posedge clk) begin
        if (rst)
            count <= 6'd0;
        else if (push & ~pop)
            count <= count + 6'd1;
        else if (pop & ~push)
            count <= count - 6'd1;
    end

    // Full and empty are registered and decoded from the count before the
    // push and pop of the cycle, which come last.
    logic count_zero;
    logic count_one;
    logic count_31;
    logic count_32;

    assign count_zero = count == 6'd0;
    assign count_one  = count == 6'd1;
    assign count_31   = count == 6'd31;
    assign count_32   = count == 6'd32;

    always_ff @(posedge clk) begin
        if (rst)
            in_ready <= 1'b0;
        else
            in_ready <= ~((count_32 & ~pop) | (count_31 & push & ~pop));
    end

    always_ff @(posedge clk) begin
        if (rst)
            head_valid <= 1'b0;
        else
            head_valid <= push | (~count_zero & ~count_one) | (count_one & ~pop);
    end

    always_ff @(posedge clk) begin
        if (rst)
            write_pointer <= 5'd0;
        else if (push)
            write_pointer <= write_pointer + 5'd1;
    end

    // The read side selects one-hot, so the head is a single AND-OR level
    always_ff @(posedge clk) begin
        if (rst)
            read_select <= 32'd1;
        else if (pop)
            read_select <= {read_select[30:0], read_select[31]};
    end

    // Storage, one gated row per entry
    logic [67:0] head;
    logic [67:0] storage [32];

    for (genvar e = 0; e < 32; e++) begin : g_entry
        logic        entry_clk;
        logic [67:0] entry;

        ppe_clock_gate u_entry_gate (
            .clk       (clk),
            .enable    ((push & (write_pointer == 5'(e))) | rst),
            .scan_en   (scan_en),
            .gated_clk (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= in_data;
        end

        assign storage[e] = entry;
    end

    always_comb begin
        head = 68'd0;
        for (int e = 0; e < 32; e++) begin
            head = head | (storage[e] & {68{read_select[e]}});
        end
    end

    // East registers
    logic [67:0] stream_data;

    top_skid_buffer #(
        .WIDTH (68)
    ) u_output_stage (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (head_valid),
        .in_ready  (head_taken),
        .in_data   (head),
        .out_valid (m_axis_tvalid),
        .out_ready (m_axis_tready),
        .out_data  (stream_data)
    );

    assign m_axis_tlast = stream_data[67];
    assign m_axis_tid   = stream_data[66:64];
    assign m_axis_tdata = stream_data[63:0];

    // Responses sent
    always_ff @(posedge clk) begin
        if (rst)
            response_sent <= 1'b0;
        else
            response_sent <= m_axis_tvalid & m_axis_tready & m_axis_tlast;
    end

endmodule
