// ===========================================================================
// fft_capture_tb.sv   Unit test: FFT steering, start flags, markers
// ===========================================================================

module fft_capture_tb;

    localparam int LATENCY = 5;
    localparam int CYCLES  = 60000;

    logic         clk = 1'b0;
    logic         rst;
    logic         fft_valid;
    logic [49:0]  fft_data;
    logic [7:0]   tile_enable;
    logic [7:0]   tile_valid;
    logic [375:0] tile_data;

    always #1 clk = ~clk;

    top_fft_capture dut (
        .clk         (clk),
        .rst         (rst),
        .scan_en     (1'b0),
        .fft_valid   (fft_valid),
        .fft_data    (fft_data),
        .tile_enable (tile_enable),
        .tile_valid  (tile_valid),
        .tile_data   (tile_data)
    );

    // Symbol generators
    //
    // Each channel plays a list of symbols: data symbols, probes of one to
    // three symbols with band-edge and interior exclusions, and probes whose
    // first symbol is excluded whole.
    int          length      [8];
    int          index       [8];
    int          symbols_left[8];
    bit          probe_symbol[8];
    bit          first_symbol[8];
    int          band_low    [8];
    int          band_high   [8];
    int          hole_low    [8];
    int          hole_high   [8];

    // Reference state
    bit          sent        [8];
    bit          pending     [8];
    logic [46:0] expected    [8][$];
    int          due         [8][$];

    int          cycle;
    int          tick = 0;
    int          errors;
    int          words_checked;
    int          starts_checked;
    int          markers_checked;

    task automatic new_symbol(int c);
        int kind;
        if (symbols_left[c] == 0) begin
            kind = $urandom_range(0, 9);
            if (kind < 4) begin
                probe_symbol[c] = 1'b0;
                symbols_left[c] = 1;
            end
            else begin
                probe_symbol[c] = 1'b1;
                symbols_left[c] = $urandom_range(1, 3);
                first_symbol[c] = 1'b1;
            end
            length[c] = ($urandom_range(0, 9) == 0) ? 2048 : $urandom_range(6, 40);
        end
        else begin
            first_symbol[c] = 1'b0;
        end
        band_low[c]  = $urandom_range(0, 3);
        band_high[c] = length[c] - 1 - $urandom_range(0, 3);
        hole_low[c]  = $urandom_range(0, length[c] - 1);
        hole_high[c] = hole_low[c] + $urandom_range(0, 4);
        if (probe_symbol[c] && first_symbol[c] && $urandom_range(0, 7) == 0)
            band_low[c] = length[c];
        index[c] = 0;
    endtask

    function automatic logic [49:0] next_word(int c);
        logic [49:0] word;
        bit          probe;
        word[15:0]  = 16'($urandom);
        word[31:16] = 16'($urandom);
        word[43:32] = 12'(index[c]);
        word[46:44] = 3'(c);
        word[47]    = probe_symbol[c] && first_symbol[c] && index[c] == 0;
        word[48]    = index[c] == length[c] - 1;
        probe       = probe_symbol[c] && index[c] >= band_low[c] && index[c] <= band_high[c]
                      && !(index[c] >= hole_low[c] && index[c] <= hole_high[c]);
        word[49]    = probe;
        return word;
    endfunction

    // The reference follows the forwarding rules one word at a time, with
    // the enable mask that the decision stage sees.
    task automatic reference(logic [49:0] word, logic [7:0] enable);
        int  c;
        bit  send;
        bit  start;
        c     = int'(word[46:44]);
        send  = enable[c] && (word[49] || (word[48] && sent[c]));
        start = word[47] || pending[c];
        if (send) begin
            expected[c].push_back({word[49], word[48], start, word[43:0]});
            due[c].push_back(tick + LATENCY - 2);
            if (start)
                starts_checked++;
            if (!word[49])
                markers_checked++;
        end
        if (word[48])
            sent[c] = 1'b0;
        else if (send)
            sent[c] = 1'b1;
        if (send || word[48])
            pending[c] = 1'b0;
        else if (word[47] && enable[c])
            pending[c] = 1'b1;
        for (int other = 0; other < 8; other++) begin
            if (!enable[other])
                pending[other] = 1'b0;
        end
    endtask

    // Checker
    always @(posedge clk) begin
        tick <= tick + 1;
        for (int c = 0; c < 8; c++) begin
            if (tile_valid[c] === 1'b1) begin
                if (expected[c].size() == 0) begin
                    $error("tile %0d: unexpected word %h at tick %0d", c, tile_data[47*c +: 47], tick);
                    errors++;
                end
                else begin
                    if (tile_data[47*c +: 47] !== expected[c][0] || due[c][0] != tick) begin
                        $error("tile %0d: word %h at tick %0d, expected %h at %0d", c,
                               tile_data[47*c +: 47], tick, expected[c][0], due[c][0]);
                        errors++;
                    end
                    void'(expected[c].pop_front());
                    void'(due[c].pop_front());
                    words_checked++;
                end
            end
            else if (tile_valid[c] !== 1'b0 && rst === 1'b0) begin
                $error("tile %0d: valid unknown at tick %0d", c, tick);
                errors++;
            end
            if (expected[c].size() != 0 && due[c][0] < tick) begin
                $error("tile %0d: word %h due at %0d missing", c, expected[c][0], due[c][0]);
                errors++;
                void'(expected[c].pop_front());
                void'(due[c].pop_front());
            end
        end
    end

    // Stimulus
    //
    // Inputs change on the falling edge. The decision stage sees the enable
    // mask two cycles after the bus word, so each word enters the reference
    // two iterations after it was driven.
    initial begin
        logic [49:0] word;
        logic [49:0] in_flight [2];
        int          c;
        errors          = 0;
        words_checked   = 0;
        starts_checked  = 0;
        markers_checked = 0;
        rst         = 1'b1;
        fft_valid   = 1'b0;
        fft_data    = '0;
        tile_enable = 8'hFF;
        in_flight[0] = '0;
        in_flight[1] = '0;
        for (int k = 0; k < 8; k++) begin
            symbols_left[k] = 0;
            sent[k]         = 1'b0;
            pending[k]      = 1'b0;
            new_symbol(k);
        end
        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (cycle = 0; cycle < CYCLES + 2; cycle++) begin
            @(negedge clk);

            // Reset in mid-traffic: words not yet at a tile are lost
            if (cycle == CYCLES / 2) begin
                rst = 1'b1;
                for (int k = 0; k < 8; k++) begin
                    while (due[k].size() != 0 && due[k][$] > tick) begin
                        void'(expected[k].pop_back());
                        void'(due[k].pop_back());
                    end
                    sent[k]    = 1'b0;
                    pending[k] = 1'b0;
                end
                in_flight[0] = '0;
                in_flight[1] = '0;
            end
            if (cycle == CYCLES / 2 + 6)
                rst = 1'b0;

            if ($urandom_range(0, 2999) == 0)
                tile_enable = 8'($urandom) | 8'h11;
            if (in_flight[0][49] || in_flight[0][48] || in_flight[0][47])
                reference(in_flight[0], tile_enable);
            in_flight[0] = in_flight[1];

            word = '0;
            if (cycle < CYCLES && $urandom_range(0, 9) < 8) begin
                c = (cycle % 29 < 20) ? $urandom_range(0, 3) : $urandom_range(0, 7);
                word = next_word(c);
                fft_valid = 1'b1;
                fft_data  = word;
                index[c]++;
                if (word[48]) begin
                    symbols_left[c]--;
                    new_symbol(c);
                end
            end
            else begin
                fft_valid = 1'b0;
                fft_data  = 50'($urandom);
            end
            in_flight[1] = rst ? '0 : word;
        end

        repeat (LATENCY + 4) @(negedge clk);

        for (int k = 0; k < 8; k++) begin
            if (expected[k].size() != 0) begin
                $error("tile %0d: %0d words never arrived", k, expected[k].size());
                errors++;
            end
        end
        $display("fft_capture: %0d words, %0d starts, %0d markers checked", words_checked, starts_checked, markers_checked);
        if (errors == 0 && words_checked > 1000 && starts_checked > 20 && markers_checked > 20)
            $display("TEST PASS");
        else
            $display("TEST FAIL");
        $finish;
    end

endmodule
