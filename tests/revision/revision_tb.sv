// ===========================================================================
// revision_tb.sv   REVISION of the top netlist, each tie moved
// ===========================================================================
`timescale 1ns/1ps

module revision_tb;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_REVISION = 8'h03;
  localparam logic [15:0] BLOCK_ID = 16'h5050;
  localparam int RING_LATENCY = 11;
  localparam int RING_TIMEOUT = 40;
  localparam int READS = 20;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fft_valid = 1'b0;
  logic [49:0] fft_data = '0;
  logic        rng_valid;
  logic [51:0] rng_data;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tid;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [9:0]  scan_in = '0;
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

  // Tie and read term names of this netlist, and the value it must read
  `include "revision_bits.svh"

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #0.48828125 core_clk = ~core_clk;

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int errors = 0;
  int reads = 0;

  function automatic void fail(string text);
    errors++;
    $display("REVISION FAIL: %s", text);
  endfunction

  initial begin
    #200us;
    fail("watchdog: the test did not finish in 200 us");
    $finish;
  end

  // ==========================================================================
  // Ring
  // ==========================================================================

  // Inputs change and outputs are sampled at the falling edge of ring_clk,
  // away from the clock tree's edge. A word driven after rising edge n
  // leaves after edge n + 11.
  longint ring_cycle = 0;
  bit ring_watched = 0;
  logic [15:0] ring_words [$];
  longint ring_word_cycles [$];

  always @(posedge ring_clk)
    ring_cycle++;

  always @(negedge ring_clk) begin
    if (ring_watched && $isunknown(ring_out_valid))
      fail($sformatf("ring_out_valid is unknown at ring cycle %0d", ring_cycle));
    if (ring_out_valid === 1'b1) begin
      ring_words.push_back(ring_out_data);
      ring_word_cycles.push_back(ring_cycle);
    end
  end

  // One frame to the top's node; result is the data word as it left
  task automatic ring_frame(input bit write, input logic [7:0] address, input logic [15:0] data,
                            output logic [15:0] result);
    logic [15:0] header;
    longint sent;
    header = {write, 4'd0, 3'b000, address};
    ring_words.delete();
    ring_word_cycles.delete();

    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = header;
    sent = ring_cycle;
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    for (int wait_cycles = 0; wait_cycles < RING_TIMEOUT && ring_words.size() < 2; wait_cycles++)
      @(negedge ring_clk);
    result = 'x;
    if (ring_words.size() < 2) begin
      fail($sformatf("frame %04h %04h: %0d of its 2 words left ring_out", header, data, ring_words.size()));
      return;
    end
    if (ring_words[0] !== header)
      fail($sformatf("header %04h left ring_out as %04h", header, ring_words[0]));
    if (ring_word_cycles[0] != sent + RING_LATENCY || ring_word_cycles[1] != sent + RING_LATENCY + 1)
      fail($sformatf("frame %04h left after %0d and %0d ring cycles, expected %0d", header,
                     ring_word_cycles[0] - sent, ring_word_cycles[1] - sent - 1, RING_LATENCY));
    result = ring_words[1];
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [15:0] value, input string what);
    logic [15:0] result;
    ring_frame(1'b0, address, 16'hA5C3, result);
    reads++;
    if (result !== value)
      fail($sformatf("%s: address %02h reads %04h, expected %04h", what, address, result, value));
  endtask

  // ==========================================================================
  // Test
  // ==========================================================================

  logic [15:0] written;
  logic [15:0] used;
  logic [15:0] spare;

  initial begin
    // Both resets, longer than either minimum
    repeat (10) @(negedge ring_clk);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (6) @(negedge ring_clk);
    ring_watched = 1;

    // Tie values. The spare tie of every bit must drive the other value,
    // or the metal change that moves the bit to it reads the same.
    used = used_ties();
    spare = spare_ties();
    for (int b = 0; b < 16; b++) begin
      if (used[b] !== REVISION[b])
        fail($sformatf("bit %0d: the tie in use (%s) drives %b, expected %b", b, tie_name(b, 1), used[b],
                       REVISION[b]));
      if (spare[b] !== ~REVISION[b])
        fail($sformatf("bit %0d: the spare tie (%s) drives %b, expected %b", b, tie_name(b, 0), spare[b],
                       ~REVISION[b]));
    end

    expect_read(REG_REVISION, REVISION, "after reset");
    expect_read(REG_ID, BLOCK_ID, "ID");

    // Each bit in turn on its spare tie
    for (int b = 0; b < 16; b++) begin
      move_bit(b);
      #1;
      if (read_term_input(b) !== ~REVISION[b])
        fail($sformatf("bit %0d: the read term's A is %b with the bit moved", b, read_term_input(b)));
      expect_read(REG_REVISION, REVISION ^ (16'd1 << b), $sformatf("bit %0d moved to its spare tie", b));
      restore_bit(b);
    end
    expect_read(REG_REVISION, REVISION, "every bit back on its own tie");

    // A write leaves the value
    ring_frame(1'b1, REG_REVISION, ~REVISION, written);
    if (written !== ~REVISION)
      fail($sformatf("write data %04h left ring_out as %04h", ~REVISION, written));
    expect_read(REG_REVISION, REVISION, "after a write of its complement");

    if (reads != READS)
      fail($sformatf("%0d reads done, expected %0d", reads, READS));
    $display("REVISION %04h: %0d reads, 16 bits moved, %0d errors", REVISION, reads, errors);
    if (errors == 0)
      $display("REVISION PASS");
    else
      $error("REVISION FAIL: %0d errors", errors);
    $finish;
  end

endmodule
