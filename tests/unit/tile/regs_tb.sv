// ===========================================================================
// regs_tb.sv   Unit test of the ring node and register crossing
// ===========================================================================
`timescale 1ps/1ps
module regs_tb;

    logic        ring_clk = 1'b0;
    logic        core_clk = 1'b0;
    logic        ring_rst = 1'b1;
    logic        rst = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [15:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [3:0]  m_minus_one;
    logic [11:0] seed;
    logic [11:0] threshold;
    logic [2:0]  state = 3'd1;
    logic [15:0] drop_count = 16'd0;
    logic [15:0] response_count = 16'd0;
    logic [15:0] sequence_number = 16'd0;
    int          errors = 0;

    always #5000 ring_clk = ~ring_clk;
    always #488 core_clk = ~core_clk;

    tile_regs u_regs (
        .ring_clk        (ring_clk),
        .ring_rst        (ring_rst),
        .core_clk        (core_clk),
        .rst             (rst),
        .scan_en         (1'b0),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .m_minus_one     (m_minus_one),
        .seed            (seed),
        .threshold       (threshold),
        .state           (state),
        .drop_count      (drop_count),
        .response_count  (response_count),
        .sequence_number (sequence_number)
    );

    // One word a cycle; returns what left the node one cycle later
    task automatic word(input logic valid, input logic [15:0] value, output logic out_valid,
                        output logic [15:0] out_value);
        @(negedge ring_clk);
        ring_in_valid <= valid;
        ring_in_data  <= value;
        @(negedge ring_clk);
        ring_in_valid <= 1'b0;
        out_valid = ring_out_valid;
        out_value = ring_out_data;
    endtask

    task automatic frame(input logic write, input logic [3:0] node, input logic [10:0] address,
                         input logic [15:0] data, output logic [15:0] header_out,
                         output logic [15:0] data_out);
        logic out_valid;
        word(1'b1, {write, node, address}, out_valid, header_out);
        if (!out_valid) begin
            $display("FAIL: header did not leave after one cycle");
            errors++;
        end
        word(1'b1, data, out_valid, data_out);
        if (!out_valid) begin
            $display("FAIL: data did not leave after one cycle");
            errors++;
        end
    endtask

    task automatic expect_equal(input logic [15:0] seen, input logic [15:0] wanted, input string what);
        if (seen !== wanted) begin
            $display("FAIL %s: %h, expected %h", what, seen, wanted);
            errors++;
        end
    endtask

    task automatic read(input logic [10:0] address, input logic [15:0] wanted, input string what);
        logic [15:0] header_out;
        logic [15:0] data_out;
        frame(1'b0, 4'd1, address, 16'hdead, header_out, data_out);
        expect_equal(header_out, {1'b0, 4'd0, address}, {what, " header"});
        expect_equal(data_out, wanted, what);
    endtask

    task automatic write(input logic [10:0] address, input logic [15:0] value);
        logic [15:0] header_out;
        logic [15:0] data_out;
        frame(1'b1, 4'd1, address, value, header_out, data_out);
        expect_equal(data_out, value, "write data passes");
    endtask

    task automatic settle();
        repeat (8) @(negedge ring_clk);
    endtask

    initial begin
        logic [15:0] header_out;
        logic [15:0] data_out;
        logic        out_valid;

        repeat (10) @(negedge ring_clk);
        rst <= 1'b0;
        ring_rst <= 1'b0;
        settle();

        // Reset values
        read(11'h000, 16'h5054, "ID");
        read(11'h001, 16'h0003, "PROBE_CONFIG reset");
        read(11'h002, 16'h0bff, "SEED reset");
        read(11'h003, 16'h0840, "THRESHOLD reset");
        read(11'h004, 16'h0001, "STATUS");
        read(11'h008, 16'h0000, "unmapped");
        read(11'h101, 16'h0000, "nonzero high address bits");
        if (m_minus_one !== 4'd3 || seed !== 12'd3071 || threshold !== 12'h840) begin
            $display("FAIL core reset values");
            errors++;
        end

        // Frames for other nodes pass with their node field lowered
        for (int n = 0; n < 16; n++) begin
            frame(1'b0, 4'(n), 11'h002, 16'h1234, header_out, data_out);
            expect_equal(header_out, {1'b0, (n == 0) ? 4'd0 : 4'(n - 1), 11'h002}, "node field");
            expect_equal(data_out, (n == 1) ? 16'h0bff : 16'h1234, "passing data");
        end

        // Idle cycles between header and data
        word(1'b1, {1'b0, 4'd1, 11'h000}, out_valid, header_out);
        word(1'b0, 16'h0, out_valid, data_out);
        if (out_valid) begin
            $display("FAIL: idle cycle left as valid");
            errors++;
        end
        word(1'b1, 16'h7777, out_valid, data_out);
        expect_equal(data_out, 16'h5054, "read across idle cycles");

        // Writes reach the core within eight ring cycles
        write(11'h001, 16'hfffa);
        write(11'h002, 16'hf123);
        write(11'h003, 16'hff81);
        write(11'h104, 16'h0005);
        repeat (8) @(negedge ring_clk);
        if (m_minus_one !== 4'ha || seed !== 12'h123 || threshold !== 12'hf81) begin
            $display("FAIL core copies %h %h %h", m_minus_one, seed, threshold);
            errors++;
        end
        read(11'h001, 16'h000a, "PROBE_CONFIG");
        read(11'h002, 16'h0123, "SEED");
        read(11'h003, 16'h0f81, "THRESHOLD");

        // Writes to read-only registers change nothing
        write(11'h000, 16'h1111);
        write(11'h004, 16'h0007);
        read(11'h000, 16'h5054, "ID after write");

        // Status reaches the ring within eight ring cycles
        @(negedge core_clk);
        state           <= 3'd5;
        drop_count      <= 16'h1357;
        response_count  <= 16'h2468;
        sequence_number <= 16'h9abc;
        repeat (8) @(negedge ring_clk);
        read(11'h004, 16'h0005, "STATUS later");
        read(11'h005, 16'h1357, "DROP_COUNT");
        read(11'h006, 16'h2468, "RESPONSE_COUNT");
        read(11'h007, 16'h9abc, "SEQUENCE");

        // A core reset alone: the core takes the ring's values again
        @(negedge core_clk);
        rst <= 1'b1;
        repeat (16) @(negedge core_clk);
        if (seed !== 12'd3071) begin
            $display("FAIL: core reset left seed %h", seed);
            errors++;
        end
        rst <= 1'b0;
        settle();
        if (seed !== 12'h123 || m_minus_one !== 4'ha) begin
            $display("FAIL: ring values not sent again after core reset");
            errors++;
        end

        // A ring reset in mid-frame: registers return to reset values
        word(1'b1, {1'b1, 4'd1, 11'h002}, out_valid, header_out);
        @(negedge ring_clk);
        ring_rst <= 1'b1;
        repeat (8) @(negedge ring_clk);
        if (ring_out_valid !== 1'b0) begin
            $display("FAIL: ring_out_valid during ring reset");
            errors++;
        end
        ring_rst <= 1'b0;
        settle();
        read(11'h002, 16'h0bff, "SEED after ring reset");
        if (seed !== 12'd3071 || m_minus_one !== 4'd3 || threshold !== 12'h840) begin
            $display("FAIL: core did not take the ring's reset values");
            errors++;
        end

        if (errors == 0) $display("TEST PASS regs");
        else $display("TEST FAIL regs (%0d errors)", errors);
        $finish;
    end

endmodule
