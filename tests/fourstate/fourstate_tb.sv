// ===========================================================================
// fourstate_tb.sv   Known control outputs after reset from X
// ===========================================================================
`timescale 1ns/1ps

module fourstate_tb;

  localparam int RING_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 3000;
  localparam int RING_DELAY = 11;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n;
  logic        fft_valid;
  logic [49:0] fft_data;
  logic        rng_valid;
  logic [51:0] rng_data;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tid;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en;
  logic        scan_mode;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  ppe_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .fft_valid      (fft_valid),
    .fft_data       (fft_data),
    .rng_valid      (rng_valid),
    .rng_data       (rng_data),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tid     (m_axis_tid),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(0.9765625 / 2.0) core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  // ==========================================================================
  // Errors
  // ==========================================================================

  int errors = 0;
  int closed_gates = 0;

  function automatic void unknown(string name, string value);
    errors++;
    if (errors <= 20)
      $error("%s is %s at %t", name, value, $realtime);
  endfunction

  // ==========================================================================
  // Resets at their minimum lengths, then traffic
  // ==========================================================================

  logic core_checking = 1'b0;
  logic ring_checking = 1'b0;
  int   ring_words_out = 0;

  // The self-test shortens or drops the core reset, which must fail
  int core_reset_cycles = 16;

  initial begin
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    core_rst_n = core_reset_cycles == 0;
    fft_valid = 1'b0;
    m_axis_tready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    repeat (core_reset_cycles) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_checking = 1'b1;

    // Ready toggles in an irregular pattern
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      m_axis_tready = (cycle % 7 < 3) || (cycle % 11 == 5);
    end
    core_checking = 1'b0;
  end

  task automatic ring_word(logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  initial begin
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_checking = 1'b1;

    // Read the top's ID, write tile 0's probe length, read tile 0's ID
    repeat (4) @(negedge ring_clk);
    ring_word(16'h0000);
    ring_word(16'h0000);
    ring_word({1'b1, 4'd1, 3'd0, 8'h01});
    ring_word(16'h0007);
    ring_word({1'b0, 4'd1, 3'd0, 8'h00});
    ring_word(16'h0000);
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always @(negedge core_clk) begin
    if (core_checking) begin
      if ($isunknown(m_axis_tvalid))
        unknown("m_axis_tvalid", $sformatf("%b", m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast))
        unknown("m_axis_tlast", $sformatf("%b", m_axis_tlast));
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tid))
        unknown("m_axis_tid", $sformatf("%b", m_axis_tid));
      if ($isunknown(rng_valid))
        unknown("rng_valid", $sformatf("%b", rng_valid));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown(ring_out_valid))
        unknown("ring_out_valid", $sformatf("%b", ring_out_valid));
      if (ring_out_valid === 1'b1) begin
        ring_words_out++;
        $display("ring_out word %0d: %h at %t", ring_words_out, ring_out_data, $realtime);
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (core_checking === 1'b1);
    wait (core_checking === 1'b0);
    ring_checking = 1'b0;
    if ($test$plusargs("gates_closed"))
      $display("%0d clock gates held 0 from time zero until their enable changed", closed_gates);
    $display("checked %0d core_clk cycles from the end of reset", CHECK_CYCLES);
    $display("unknown control output samples: %0d", errors);
    if (ring_words_out != 6)
      $error("ring_out carried %0d words, expected 6", ring_words_out);
    else if (errors == 0)
      $display("FOURSTATE PASS");
    $finish;
  end

endmodule

bind ICGx1_ASAP7_75t_R gate_start_closed start_closed ();
