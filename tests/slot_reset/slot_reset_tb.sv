// ===========================================================================
// slot_reset_tb.sv   Slot registers hold through a core reset
// ===========================================================================
`timescale 1ns/1ps

module slot_reset_tb;

  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  IDLE_CYCLES       = 32;
  localparam real WATCHDOG_NS       = 2000.0;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [46:0] in_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b1;
  logic [63:0] res_data;
  logic        res_last;
  logic        rgr_valid;
  logic        rgr_ready = 1'b1;
  logic [48:0] rgr_data;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  ppe_tile dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_last       (res_last),
    .rgr_valid      (rgr_valid),
    .rgr_ready      (rgr_ready),
    .rgr_data       (rgr_data),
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
  // Clocks and watchdog
  // ==========================================================================

  always #(0.9765625 / 2.0) core_clk = ~core_clk;
  always #5.0 ring_clk = ~ring_clk;

  initial begin
    #(WATCHDOG_NS);
    $display("SLOT RESET FAIL");
    $fatal(1, "watchdog expired at %t", $realtime);
  end

  // ==========================================================================
  // Start state
  // ==========================================================================

  int                 seed = 1;
  int                 start_latency = 0;
  logic signed [19:0] start_i;
  logic signed [19:0] start_q;
  logic [23:0]        start_power;
  logic [63:0]        bank_slot;
  logic               pending_in_reset = 1'b0;
  logic               checking = 1'b0;
  int                 errors = 0;

  // The simulator draws every register of the tile before time zero, the
  // four flops of the core reset synchronizer included. These decide how many
  // core_clk edges pass before dut.rst is asserted (0 to 3), and the slot
  // registers load freely at those edges. The case starts at the falling edge
  // before the first edge that samples the reset.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    process::self().srandom(seed);

    if ($isunknown({dut.u_core_reset.release_first, dut.u_core_reset.release_second,
                    dut.u_core_reset.delay_first, dut.u_core_reset.rst})) begin
      $display("reset synchronizer has unknown bits: it must start from random values");
      $display("SLOT RESET FAIL");
      $fatal(1, "no random start state");
    end
    $display("seed %0d: synchronizer release %b%b delay %b%b", seed,
             dut.u_core_reset.release_first, dut.u_core_reset.release_second,
             dut.u_core_reset.delay_first, dut.u_core_reset.rst);

    // Edges before reset
    while (dut.rst !== 1'b1) begin
      @(posedge core_clk);
      start_latency++;
      @(negedge core_clk);
    end
    $display("start latency %0d edges", start_latency);

    if ($isunknown({dut.u_finalize.arrival, dut.u_finalize.slot_odd, dut.u_finalize.slot_i,
                    dut.u_finalize.slot_q, dut.u_finalize.slot_power, dut.u_finalize.bank_rd_data})) begin
      $display("slot state has unknown bits: the tile must start from random values");
      $display("SLOT RESET FAIL");
      $fatal(1, "no random start state");
    end

    // Pending slot load
    if (!(dut.u_finalize.arrival[2] | dut.u_finalize.slot_odd)) begin
      if ($urandom_range(1))
        dut.u_finalize.slot_odd = 1'b1;
      else
        dut.u_finalize.arrival[2] = 1'b1;
      $display("no slot load pending at the first reset edge, one is set");
    end

    // Slot registers apart from the word a load would take
    bank_slot = dut.u_finalize.slot_odd ? dut.u_finalize.bank_rd_data[127:64]
                                        : dut.u_finalize.bank_rd_data[63:0];
    if (dut.u_finalize.slot_i == bank_slot[19:0])
      dut.u_finalize.slot_i = ~bank_slot[19:0];
    if (dut.u_finalize.slot_q == bank_slot[39:20])
      dut.u_finalize.slot_q = ~bank_slot[39:20];
    if (dut.u_finalize.slot_power == bank_slot[63:40])
      dut.u_finalize.slot_power = ~bank_slot[63:40];

    start_i     = dut.u_finalize.slot_i;
    start_q     = dut.u_finalize.slot_q;
    start_power = dut.u_finalize.slot_power;
    $display("arrival %b slot_odd %b", dut.u_finalize.arrival, dut.u_finalize.slot_odd);
    $display("start   slot_i %h slot_q %h slot_power %h", start_i, start_q, start_power);
    $display("bank    slot_i %h slot_q %h slot_power %h", bank_slot[19:0], bank_slot[39:20], bank_slot[63:40]);
    pending_in_reset = dut.u_finalize.arrival[2] | dut.u_finalize.slot_odd;
    checking = 1'b1;
  end

  // ==========================================================================
  // Resets, then idle cycles
  // ==========================================================================

  int core_cycle = 0;
  int reset_edges = 0;
  int exposed_edges = 0;

  always @(posedge core_clk)
    core_cycle++;

  initial begin
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end

  // Core reset at its minimum length, low from time zero
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait (checking === 1'b1);
    wait (dut.rst === 1'b0);
    repeat (IDLE_CYCLES) @(negedge core_clk);
    checking = 1'b0;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Pending load and reset are taken at the falling edge, where every flop
  // of the tile is settled, and counted at the next stream clock edge. The
  // start sets the first value, and nothing is taken before it.
  always @(negedge core_clk) begin
    if (checking)
      pending_in_reset <= dut.rst === 1'b1
                       && (dut.u_finalize.arrival[2] | dut.u_finalize.slot_odd) === 1'b1;
  end

  always @(posedge dut.u_finalize.stream_clk) begin
    if (checking && dut.rst === 1'b1) begin
      reset_edges++;
      if (pending_in_reset)
        exposed_edges++;
    end
  end

  // A real read after reset ends the check, because it may load any word.
  logic read_requested = 1'b0;

  always @(negedge core_clk) begin
    if (checking && dut.u_finalize.stream_rd_en === 1'b1 && dut.rst === 1'b0)
      read_requested <= 1'b1;
  end

  function automatic void compare(string name, int width, logic [23:0] seen, logic [23:0] expected,
                                  ref logic [23:0] last_reported);
    if (seen !== expected && seen !== last_reported) begin
      errors++;
      last_reported = seen;
      $error("cycle %0d (rst %b): %s is %h, expected %h", core_cycle, dut.rst, name,
             seen & ((24'd1 << width) - 24'd1), expected & ((24'd1 << width) - 24'd1));
    end
  endfunction

  logic [23:0] reported_i = 'x;
  logic [23:0] reported_q = 'x;
  logic [23:0] reported_power = 'x;

  always @(negedge core_clk) begin
    if (checking && !read_requested) begin
      compare("slot_i",     20, 24'(dut.u_finalize.slot_i), 24'(start_i), reported_i);
      compare("slot_q",     20, 24'(dut.u_finalize.slot_q), 24'(start_q), reported_q);
      compare("slot_power", 24, dut.u_finalize.slot_power,  start_power,   reported_power);
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  initial begin
    wait (checking === 1'b1);
    wait (checking === 1'b0);
    $display("reset edges of the stream clock: %0d, with a slot load pending: %0d", reset_edges, exposed_edges);
    $display("end     slot_i %h slot_q %h slot_power %h",
             dut.u_finalize.slot_i, dut.u_finalize.slot_q, dut.u_finalize.slot_power);
    $display("checked %0d core_clk cycles, %0d mismatches", core_cycle, errors);
    if (exposed_edges == 0)
      $display("no reset edge of the stream clock found a slot load pending");
    if (errors == 0 && exposed_edges > 0) begin
      $display("SLOT RESET PASS");
      $finish;
    end
    $display("SLOT RESET FAIL");
    $fatal(1, "%0d slot register mismatches, %0d exposed reset edges", errors, exposed_edges);
  end

endmodule
