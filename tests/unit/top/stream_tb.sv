// ===========================================================================
// stream_tb.sv   Unit test: arbiter fairness, whole responses, FIFO
// ===========================================================================

module stream_tb;

    timeunit 1ns;
    timeprecision 1ps;

    logic clk = 1'b0;
    logic rst;

    always #0.5 clk = ~clk;

    logic [7:0]   res_valid;
    logic [7:0]   res_ready;
    logic [511:0] res_data;
    logic [7:0]   res_last;
    logic         stream_valid;
    logic         stream_ready;
    logic [67:0]  stream_data;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic [63:0]  m_axis_tdata;
    logic         m_axis_tlast;
    logic [2:0]   m_axis_tid;
    logic         response_sent;

    top_arbiter dut_arbiter (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .res_valid (res_valid),
        .res_data  (res_data),
        .res_last  (res_last),
        .res_ready (res_ready),
        .out_valid (stream_valid),
        .out_ready (stream_ready),
        .out_data  (stream_data)
    );

    top_output_fifo dut_fifo (
        .clk           (clk),
        .rst           (rst),
        .scan_en       (1'b0),
        .in_valid      (stream_valid),
        .in_ready      (stream_ready),
        .in_data       (stream_data),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tid    (m_axis_tid),
        .response_sent (response_sent)
    );

    // Tile stand-ins
    //
    // Beat data: channel (63:61), response number (60:40), beat (39:0).
    int  lengths   [8][$];
    int  beat      [8];
    int  number    [8];
    int  bubble    [8];
    bit  moved     [8];
    int  tick = 0;
    int  errors = 0;

    function automatic logic [63:0] beat_data(int c, int n, int b);
        return {3'(c), 21'(n), 40'(b)};
    endfunction

    always @(negedge clk) begin
        for (int c = 0; c < 8; c++) begin
            if (res_valid[c] && !moved[c]) begin
                // a presented beat holds until it moves
            end
            else if (rst || lengths[c].size() == 0 || (bubble[c] != 0 && $urandom_range(0, 99) < bubble[c])) begin
                res_valid[c] = 1'b0;
            end
            else begin
                res_valid[c]            = 1'b1;
                res_data[64*c +: 64]    = beat_data(c, number[c], beat[c]);
                res_last[c]             = beat[c] == lengths[c][0];
            end
            moved[c] = 1'b0;
        end
    end

    // Tile side: beats move when valid and ready meet
    int grants [$];
    int waiting_since [8];
    int passed [8][8];

    always @(posedge clk) begin
        tick <= tick + 1;
        for (int c = 0; c < 8; c++) begin
            if (res_valid[c] && res_ready[c]) begin
                moved[c] = 1'b1;
                if (beat[c] == 0) begin
                    grants.push_back(c);
                    for (int d = 0; d < 8; d++) begin
                        if (d != c && waiting_since[d] >= 0 && tick - waiting_since[d] > 4) begin
                            passed[d][c]++;
                            if (passed[d][c] > 1) begin
                                $error("channel %0d granted twice while channel %0d waited", c, d);
                                errors++;
                            end
                        end
                    end
                    waiting_since[c] = -1;
                    for (int d = 0; d < 8; d++)
                        passed[c][d] = 0;
                end
                if (res_last[c]) begin
                    void'(lengths[c].pop_front());
                    beat[c]   <= 0;
                    number[c] <= number[c] + 1;
                end
                else begin
                    beat[c] <= beat[c] + 1;
                end
            end
            else if (res_valid[c] && beat[c] == 0 && waiting_since[c] < 0) begin
                waiting_since[c] = tick;
            end
        end
    end

    // Stream checker
    int          out_channel = -1;
    int          out_beat;
    int          out_number [8];
    int          expected_lengths [8][$];
    int          responses_out = 0;
    int          responses_counted = 0;
    int          beats_out = 0;
    int          order [$];
    bit          held;
    logic [67:0] held_word;
    int          max_fill = 0;

    always @(posedge clk) begin
        if (dut_fifo.count > 6'(max_fill))
            max_fill = int'(dut_fifo.count);
        if (response_sent === 1'b1)
            responses_counted++;
        if (held && (m_axis_tvalid !== 1'b1 || {m_axis_tlast, m_axis_tid, m_axis_tdata} !== held_word)) begin
            $error("stream beat changed while not ready at tick %0d", tick);
            errors++;
        end
        held      = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        held_word = {m_axis_tlast, m_axis_tid, m_axis_tdata};
        if (rst === 1'b0 && m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) begin
            $error("m_axis_tvalid unknown at tick %0d", tick);
            errors++;
        end
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            int c;
            c = int'(m_axis_tid);
            if (out_channel < 0) begin
                out_channel = c;
                out_beat    = 0;
                order.push_back(c);
            end
            if (c != out_channel) begin
                $error("beat of channel %0d inside a response of channel %0d", c, out_channel);
                errors++;
            end
            if (m_axis_tdata !== beat_data(c, out_number[c], out_beat)
                || m_axis_tlast !== (out_beat == expected_lengths[c][0])) begin
                $error("channel %0d: beat %h last %b, expected %h", c, m_axis_tdata, m_axis_tlast,
                       beat_data(c, out_number[c], out_beat));
                errors++;
            end
            beats_out++;
            out_beat++;
            if (m_axis_tlast) begin
                void'(expected_lengths[c].pop_front());
                out_number[c]++;
                out_channel = -1;
                responses_out++;
            end
        end
    end

    task automatic queue_response(int c, int length);
        lengths[c].push_back(length);
        expected_lengths[c].push_back(length);
    endtask

    task automatic drain();
        int stall;
        stall = 0;
        while ((lengths[0].size() + lengths[1].size() + lengths[2].size() + lengths[3].size()
                + lengths[4].size() + lengths[5].size() + lengths[6].size() + lengths[7].size()) != 0
               || out_channel >= 0 || m_axis_tvalid) begin
            @(negedge clk);
            stall++;
            if (stall > 200000) begin
                $error("stream stalled");
                errors++;
                break;
            end
        end
        repeat (8) @(negedge clk);
    endtask

    task automatic check_order(int first [$]);
        if (order.size() < first.size()) begin
            $error("only %0d responses for an order of %0d", order.size(), first.size());
            errors++;
            return;
        end
        for (int k = 0; k < first.size(); k++) begin
            if (order[k] != first[k]) begin
                $error("response %0d from channel %0d, expected %0d", k, order[k], first[k]);
                errors++;
            end
        end
    endtask

    int   ready_percent = 100;

    always @(negedge clk) begin
        m_axis_tready = $urandom_range(0, 99) < ready_percent;
    end

    initial begin
        rst = 1'b1;
        res_valid = '0;
        res_data  = '0;
        res_last  = '0;
        for (int c = 0; c < 8; c++) begin
            beat[c]          = 0;
            moved[c]         = 1'b0;
            number[c]        = 0;
            bubble[c]        = 0;
            out_number[c]    = 0;
            waiting_since[c] = -1;
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;
        repeat (4) @(negedge clk);

        // All eight wait with the output stalled: channel order from 0
        ready_percent = 0;
        for (int c = 0; c < 8; c++)
            queue_response(c, 20 + c);
        repeat (200) @(negedge clk);
        if (max_fill != 32) begin
            $error("FIFO filled to %0d, expected 32", max_fill);
            errors++;
        end
        ready_percent = 100;
        drain();
        check_order('{0, 1, 2, 3, 4, 5, 6, 7});

        // Channels 2, 5 and 6 wait after channel 3 was granted last
        order.delete();
        queue_response(3, 1);
        drain();
        ready_percent = 0;
        order.delete();
        queue_response(2, 5);
        queue_response(5, 6);
        queue_response(6, 7);
        repeat (20) @(negedge clk);
        ready_percent = 100;
        drain();
        check_order('{5, 6, 2});

        // Random lengths, bubbles and backpressure
        order.delete();
        for (int round = 0; round < 40; round++) begin
            ready_percent = (round % 4 == 0) ? 10 : $urandom_range(30, 100);
            for (int c = 0; c < 8; c++) begin
                bubble[c] = $urandom_range(0, 30);
                if ($urandom_range(0, 2) != 0)
                    queue_response(c, ($urandom_range(0, 9) == 0) ? $urandom_range(100, 400) : $urandom_range(0, 30));
            end
            repeat ($urandom_range(20, 300)) @(negedge clk);
        end
        ready_percent = 70;
        drain();

        if (responses_counted != responses_out) begin
            $error("%0d responses counted, %0d sent", responses_counted, responses_out);
            errors++;
        end
        $display("stream: %0d responses, %0d beats, FIFO filled to %0d", responses_out, beats_out, max_fill);
        if (errors == 0 && responses_out > 100)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
