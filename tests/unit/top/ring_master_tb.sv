// ===========================================================================
// ring_master_tb.sv   Unit test: ring latency, addressing, top registers
// ===========================================================================

module ring_master_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int LATENCY = 11;

    logic ring_clk = 1'b0;
    logic core_clk = 1'b0;
    logic ring_rst;
    logic rst;

    always #5.0 ring_clk = ~ring_clk;
    always #0.488 core_clk = ~core_clk;

    logic        ring_in_valid;
    logic [15:0] ring_in_data;
    logic        ring_out_valid;
    logic [15:0] ring_out_data;
    logic [8:0]  chain_valid;
    logic [15:0] chain_data [9];
    logic        register_write;
    logic [7:0]  register_address;
    logic [7:0]  register_write_data;
    logic [15:0] register_read_data;
    logic        response_sent;
    logic [7:0]  tile_enable;
    logic [7:0]  tile_write_seen;
    logic [7:0]  tile_write_address [8];
    logic [15:0] tile_write_data [8];

    top_ring_master dut_ring (
        .clk                 (ring_clk),
        .rst                 (ring_rst),
        .scan_en             (1'b0),
        .ring_in_valid       (ring_in_valid),
        .ring_in_data        (ring_in_data),
        .ring_out_valid      (ring_out_valid),
        .ring_out_data       (ring_out_data),
        .chain_out_valid     (chain_valid[0]),
        .chain_out_data      (chain_data[0]),
        .chain_in_valid      (chain_valid[8]),
        .chain_in_data       (chain_data[8]),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data)
    );

    top_regs dut_regs (
        .ring_clk            (ring_clk),
        .ring_rst            (ring_rst),
        .core_clk            (core_clk),
        .rst                 (rst),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_read_data  (register_read_data),
        .response_sent       (response_sent),
        .tile_enable         (tile_enable)
    );

    for (genvar c = 0; c < 8; c++) begin : g_node
        ring_node_model #(
            .INDEX (c)
        ) u_node (
            .clk           (ring_clk),
            .rst           (ring_rst),
            .in_valid      (chain_valid[c]),
            .in_data       (chain_data[c]),
            .out_valid     (chain_valid[c+1]),
            .out_data      (chain_data[c+1]),
            .write_seen    (tile_write_seen[c]),
            .write_address (tile_write_address[c]),
            .write_data    (tile_write_data[c])
        );
    end

    // Reference
    int          tick = 0;
    int          errors = 0;
    int          words_checked = 0;
    int          frames_sent = 0;
    logic [15:0] expected [$];
    int          due [$];
    logic [23:0] tile_writes [8][$];
    logic [7:0]  enable_model = 8'hFF;
    int          enable_written_tick = -100;
    logic [15:0] responses_model = 16'd0;

    always @(posedge ring_clk) begin
        tick <= tick + 1;

        if (ring_out_valid === 1'b1) begin
            if (expected.size() == 0) begin
                $error("unexpected ring word %h at tick %0d", ring_out_data, tick);
                errors++;
            end
            else begin
                if (ring_out_data !== expected[0] || due[0] != tick) begin
                    $error("ring word %h at tick %0d, expected %h at %0d", ring_out_data, tick, expected[0], due[0]);
                    errors++;
                end
                void'(expected.pop_front());
                void'(due.pop_front());
                words_checked++;
            end
        end
        else if (ring_out_valid !== 1'b0 && ring_rst === 1'b0) begin
            $error("ring_out_valid unknown at tick %0d", tick);
            errors++;
        end
        if (expected.size() != 0 && due[0] < tick) begin
            $error("ring word %h due at %0d missing", expected[0], due[0]);
            errors++;
            void'(expected.pop_front());
            void'(due.pop_front());
        end

        for (int c = 0; c < 8; c++) begin
            if (tile_write_seen[c] === 1'b1) begin
                if (tile_writes[c].size() == 0 || tile_writes[c][0] !== {tile_write_address[c], tile_write_data[c]}) begin
                    $error("tile %0d: unexpected write %h %h", c, tile_write_address[c], tile_write_data[c]);
                    errors++;
                end
                else begin
                    void'(tile_writes[c].pop_front());
                end
            end
        end

        // The core copy of TILE_ENABLE follows a write within 8 ring cycles
        if (ring_rst === 1'b0 && rst === 1'b0 && tick - enable_written_tick > 8 && tile_enable !== enable_model) begin
            $error("tile_enable %h, expected %h at tick %0d", tile_enable, enable_model, tick);
            errors++;
        end
    end

    function automatic logic [15:0] top_read(logic [7:0] address);
        case (address)
            8'h00:   return 16'h5050;
            8'h01:   return {8'h00, enable_model};
            8'h02:   return responses_model;
            8'h03:   return 16'h0103;
            default: return 16'h0000;
        endcase
    endfunction

    // One frame, header then data, with idle cycles as asked
    task automatic frame(bit write, int node, logic [7:0] address, logic [15:0] data, int gap);
        logic [15:0] header;
        logic [15:0] result;
        header = {write, 4'(node), 3'b000, address};
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = header;
        expected.push_back({header[15], (node > 8) ? 4'(node - 8) : 4'd0, header[10:0]});
        due.push_back(tick + LATENCY);
        for (int k = 0; k < gap; k++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            ring_in_data  = 16'($urandom);
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data  = data;
        result = data;
        if (node == 0 && write) begin
            if (address == 8'h01) begin
                enable_model        = data[7:0];
                enable_written_tick = tick + 1;
            end
        end
        else if (node == 0) begin
            result = top_read(address);
        end
        else if (node <= 8 && write) begin
            tile_writes[node - 1].push_back({address, data});
        end
        else if (node <= 8) begin
            result = 16'hC000 | 16'((node - 1) << 8) | 16'(address);
        end
        expected.push_back(result);
        due.push_back(tick + LATENCY);
        frames_sent++;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
    endtask

    task automatic random_frames(int count);
        for (int k = 0; k < count; k++) begin
            int          node;
            bit          write;
            logic [7:0]  address;
            node    = $urandom_range(0, 15);
            write   = $urandom_range(0, 1);
            address = ($urandom_range(0, 3) == 0) ? 8'($urandom) : 8'($urandom_range(0, 3));
            if (node == 0 && write && address == 8'h01 && $urandom_range(0, 3) != 0)
                address = 8'h00;
            frame(write, node, address, 16'($urandom), ($urandom_range(0, 3) == 0) ? $urandom_range(1, 3) : 0);
        end
    endtask

    task automatic send_responses(int count);
        for (int k = 0; k < count; k++) begin
            @(negedge core_clk);
            response_sent = 1'b1;
            @(negedge core_clk);
            response_sent = 1'b0;
            repeat ($urandom_range(0, 5)) @(negedge core_clk);
        end
        responses_model = responses_model + 16'(count);
    endtask

    task automatic wait_ring(int cycles);
        repeat (cycles) @(negedge ring_clk);
    endtask

    initial begin
        ring_rst      = 1'b1;
        rst           = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data  = '0;
        response_sent = 1'b0;
        wait_ring(4);
        ring_rst = 1'b0;
        rst      = 1'b0;
        wait_ring(10);

        // Identifier and reset values
        frame(1'b0, 0, 8'h00, 16'hFFFF, 0);
        frame(1'b0, 0, 8'h01, 16'hFFFF, 2);
        frame(1'b0, 0, 8'h02, 16'hFFFF, 0);
        frame(1'b0, 0, 8'h03, 16'hFFFF, 0);

        // Every tile addressed by node field c + 1
        for (int c = 1; c <= 8; c++) begin
            frame(1'b1, c, 8'(c), 16'(c * 257), 0);
            frame(1'b0, c, 8'h05, 16'h1234, 1);
        end

        // TILE_ENABLE write and read back
        frame(1'b1, 0, 8'h01, 16'h00A5, 0);
        frame(1'b0, 0, 8'h01, 16'h0000, 0);
        wait_ring(12);

        // RESPONSES from the core domain
        send_responses(37);
        wait_ring(12);
        frame(1'b0, 0, 8'h02, 16'h0000, 0);
        wait_ring(12);

        // Random traffic
        random_frames(400);
        wait_ring(14);

        // Ring reset alone in mid-traffic: frames in flight are lost and
        // registers return to their reset values.
        random_frames(6);
        @(negedge ring_clk);
        ring_rst = 1'b1;
        while (due.size() != 0 && due[$] > tick) begin
            void'(expected.pop_back());
            void'(due.pop_back());
        end
        for (int c = 0; c < 8; c++)
            tile_writes[c].delete();
        enable_model        = 8'hFF;
        enable_written_tick = tick + 4;
        responses_model     = 16'd37;
        wait_ring(7);
        ring_rst = 1'b0;
        frame(1'b0, 0, 8'h01, 16'h0000, 0);
        wait_ring(12);
        frame(1'b0, 0, 8'h02, 16'h0000, 0);
        random_frames(50);
        wait_ring(14);

        // Core reset alone: RESPONSES clears, TILE_ENABLE is sent again
        frame(1'b1, 0, 8'h01, 16'h003C, 0);
        wait_ring(12);
        @(negedge core_clk);
        rst = 1'b1;
        enable_written_tick = tick + 100;
        repeat (16) @(negedge core_clk);
        rst = 1'b0;
        responses_model     = 16'd0;
        enable_written_tick = tick;
        wait_ring(12);
        frame(1'b0, 0, 8'h02, 16'h0000, 0);
        frame(1'b0, 0, 8'h01, 16'h0000, 0);
        send_responses(5);
        wait_ring(12);
        frame(1'b0, 0, 8'h02, 16'h0000, 0);
        wait_ring(14);

        if (expected.size() != 0) begin
            $error("%0d ring words never left", expected.size());
            errors++;
        end
        for (int c = 0; c < 8; c++) begin
            if (tile_writes[c].size() != 0) begin
                $error("tile %0d: %0d writes never seen", c, tile_writes[c].size());
                errors++;
            end
        end
        $display("ring_master: %0d frames, %0d words checked", frames_sent, words_checked);
        if (errors == 0 && words_checked > 800)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
