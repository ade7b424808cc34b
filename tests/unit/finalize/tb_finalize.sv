// ===========================================================================
// tb_finalize.sv   Unit testbench of the three finalize passes
// ===========================================================================

module tb_finalize;

  logic clk;
  initial clk = 1'b0;
  always #1 clk = ~clk;

  logic         rst;
  logic         start;
  logic         n4k;
  logic [4:0]   m_value;
  logic [7:0]   theta;
  logic [3:0]   floor_shift;
  logic [15:0]  sequence_number;
  logic         busy;
  logic [2:0]   pass_state;
  logic         done;
  logic         bank_rd_en;
  logic [10:0]  bank_rd_word;
  logic [127:0] bank_rd_data;
  logic         bank_wr_en;
  logic [10:0]  bank_wr_word;
  logic [127:0] bank_wr_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         res_last;
  logic         rgr_valid;
  logic         rgr_ready;
  logic [48:0]  rgr_data;

  tile_finalize dut (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .start           (start),
    .n4k             (n4k),
    .m_value         (m_value),
    .theta           (theta),
    .floor_shift     (floor_shift),
    .sequence_number (sequence_number),
    .busy            (busy),
    .pass_state      (pass_state),
    .done            (done),
    .bank_rd_en      (bank_rd_en),
    .bank_rd_word    (bank_rd_word),
    .bank_rd_data    (bank_rd_data),
    .bank_wr_en      (bank_wr_en),
    .bank_wr_word    (bank_wr_word),
    .bank_wr_data    (bank_wr_data),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .res_last        (res_last),
    .rgr_valid       (rgr_valid),
    .rgr_ready       (rgr_ready),
    .rgr_data        (rgr_data)
  );

  // ---------------------------------------------------------------------------
  // Bank model: data three cycles after a read, written a cycle after a write
  // ---------------------------------------------------------------------------

  logic [127:0] memory [2048];
  logic         read_pending [2];
  logic [10:0]  read_address [2];
  logic         write_pending;
  logic [10:0]  write_address;
  logic [127:0] write_value;
  int           reads;
  int           writes;

  always_ff @(posedge clk) begin
    read_pending[0] <= bank_rd_en;
    read_address[0] <= bank_rd_word;
    read_pending[1] <= read_pending[0];
    read_address[1] <= read_address[0];
    if (read_pending[1])
      bank_rd_data <= memory[read_address[1]];
    write_pending <= bank_wr_en;
    write_address <= bank_wr_word;
    write_value   <= bank_wr_data;
    if (write_pending)
      memory[write_address] <= write_value;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [127:0] expected_words [2048];
  logic [64:0]  expected_beats [4097];
  logic [48:0]  expected_ranging [1];
  logic [33:0]  config_word [1];
  int           errors;
  int           check_errors;
  logic         clear_counts;
  int           beat;
  int           ranging_seen;
  int           ready_percent;
  int           words;

  always_ff @(posedge clk) begin
    if (clear_counts) begin
      reads        <= 0;
      writes       <= 0;
      beat         <= 0;
      ranging_seen <= 0;
    end else if (!rst) begin
      if (bank_rd_en)
        reads <= reads + 1;
      if (bank_wr_en)
        writes <= writes + 1;
      if (bank_rd_en && bank_wr_en && bank_rd_word[2:0] == bank_wr_word[2:0]) begin
        check_errors <= check_errors + 1;
        $display("FAIL read and write of bank %0d in one cycle", bank_rd_word[2:0]);
      end
      if (bank_wr_en && pass_state == 3'd4 && bank_wr_data !== expected_words[bank_wr_word]) begin
        check_errors <= check_errors + 1;
        if (check_errors < 10)
          $display("FAIL equalized word %0d: %h expected %h", bank_wr_word, bank_wr_data, expected_words[bank_wr_word]);
      end
      if (bank_wr_en && pass_state == 3'd5 && bank_wr_data !== 128'd0) begin
        check_errors <= check_errors + 1;
        $display("FAIL clearing write of word %0d is not zero", bank_wr_word);
      end
      if (bank_wr_en && pass_state != 3'd4 && pass_state != 3'd5) begin
        check_errors <= check_errors + 1;
        $display("FAIL write outside the equalize and output passes");
      end
      if (res_valid && res_ready) begin
        if ({res_last, res_data} !== expected_beats[beat]) begin
          check_errors <= check_errors + 1;
          if (check_errors < 10)
            $display("FAIL beat %0d: %b %h expected %h", beat, res_last, res_data, expected_beats[beat]);
        end
        beat <= beat + 1;
      end
      if (rgr_valid && rgr_ready) begin
        if (rgr_data !== expected_ranging[0]) begin
          check_errors <= check_errors + 1;
          $display("FAIL ranging record %h expected %h", rgr_data, expected_ranging[0]);
        end
        ranging_seen <= ranging_seen + 1;
      end
    end
  end

  // Random backpressure
  always_ff @(posedge clk) begin
    res_ready <= $urandom_range(99) < ready_percent;
    rgr_ready <= $urandom_range(99) < 50;
  end

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------

  string folder;
  int    cases;
  int    cycles;

  initial begin
    errors        = 0;
    check_errors  = 0;
    clear_counts  = 1'b1;
    ready_percent = 100;
    rst           = 1'b1;
    start         = 1'b0;
    if (!$value$plusargs("cases=%d", cases))
      cases = 1;
    void'($value$plusargs("ready=%d", ready_percent));
    for (int w = 0; w < 2048; w++)
      memory[w] = 128'd0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (3) @(negedge clk);

    for (int c = 0; c < cases; c++) begin
      folder = $sformatf("case%0d", c);
      $readmemh({folder, "/config.hex"}, config_word);
      $readmemh({folder, "/memory.hex"}, memory);
      $readmemh({folder, "/equalized.hex"}, expected_words);
      $readmemh({folder, "/beats.hex"}, expected_beats);
      $readmemh({folder, "/ranging.hex"}, expected_ranging);
      n4k             = config_word[0][29];
      m_value         = config_word[0][28:24];
      theta           = config_word[0][23:16];
      floor_shift     = config_word[0][33:30];
      sequence_number = config_word[0][15:0];
      words           = config_word[0][29] ? 2048 : 1024;
      clear_counts    = 1'b1;
      @(negedge clk);
      clear_counts = 1'b0;
      start        = 1'b1;
      @(negedge clk);
      start           = 1'b0;
      sequence_number = 16'hDEAD;
      cycles          = 1;
      while (!done && cycles < 40000) begin
        @(negedge clk);
        cycles++;
      end
      @(negedge clk);
      if (!done && cycles >= 40000) begin
        errors++;
        $display("FAIL %s: no done", folder);
      end
      if (beat != 2 * words + 1) begin
        errors++;
        $display("FAIL %s: %0d beats", folder, beat);
      end
      if (ranging_seen != 1) begin
        errors++;
        $display("FAIL %s: %0d ranging records", folder, ranging_seen);
      end
      if (reads != 3 * words || writes != 2 * words) begin
        errors++;
        $display("FAIL %s: %0d reads and %0d writes", folder, reads, writes);
      end
      for (int w = 0; w < words; w++)
        if (memory[w] !== 128'd0) begin
          errors++;
          $display("FAIL %s: word %0d not cleared", folder, w);
          break;
        end
      $display("%s: %0d cycles from start to done, %0d errors so far", folder, cycles, errors + check_errors);
      repeat (5) @(negedge clk);
    end

    errors += check_errors;
    if (errors == 0)
      $display("PASS tb_finalize");
    else
      $display("FAIL tb_finalize: %0d errors", errors);
    $finish;
  end

endmodule
