// ===========================================================================
// crossing_tb.sv   Register crossings through core and ring resets
// ===========================================================================
`timescale 1ps/1fs

module crossing_tb;

  localparam real CORE_PERIOD       = 976.5625;
  localparam real RING_PERIOD       = 10000.0;
  localparam int  RING_JITTER_PS    = 20;
  localparam int  CORE_RESETS       = 400;
  localparam int  LONG_RESETS       = 40;
  localparam int  RING_RESETS       = 40;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  RING_RESET_CYCLES = 8;
  localparam int  SAMPLE_CYCLES     = 8;
  localparam real WATCHDOG_PS       = 1.0e9;

  // ==========================================================================
  // Ports and designs
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst = 1'b1;
  logic        ring_rst = 1'b1;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [3:0]  m_minus_one;
  logic [11:0] seed;
  logic [11:0] threshold;
  logic [2:0]  state = '0;
  logic [15:0] drop_count = '0;
  logic [15:0] response_count = '0;
  logic [15:0] sequence_number = '0;

  logic        register_write = 1'b0;
  logic [7:0]  register_address = 8'h01;
  logic [7:0]  register_write_data = '0;
  logic [15:0] register_read_data;
  logic        response_sent = 1'b0;
  logic [7:0]  tile_enable;

  tile_regs u_tile (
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

  top_regs u_top (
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

  // ==========================================================================
  // Seeds, clocks and watchdog
  // ==========================================================================

  function automatic int run_seed();
    int value;
    if (!$value$plusargs("seed=%d", value))
      value = 1;
    return value;
  endfunction

  // Core edges at exact times, so that the period does not drift by rounding
  initial begin
    realtime next_edge;
    next_edge = 250.0;
    forever begin
      #(next_edge - $realtime);
      core_clk = ~core_clk;
      next_edge += CORE_PERIOD / 2.0;
    end
  end

  // Each ring half period varies by up to 20 ps, so the ring edges take every phase of core_clk
  initial begin
    process::self().srandom(run_seed() * 16 + 1);
    #3700.0;
    forever begin
      #(RING_PERIOD / 2.0 + real'($urandom_range(2 * RING_JITTER_PS, 0)) - real'(RING_JITTER_PS));
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    #(WATCHDOG_PS);
    $display("CROSSING FAIL: watchdog at %0.1f ps", $realtime);
    $fatal(1, "watchdog expired");
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  bit monitors_on = 1'b0;

  // Ring-side loads of the status words
  load_monitor #(.WIDTH(51), .NAME("u_tile.status_hold")) u_status_load (
    .clk    (ring_clk),
    .active (monitors_on),
    .load   (u_tile.free & ~u_tile.ring_rst),
    .word   (u_tile.status_hold)
  );

  load_monitor #(.WIDTH(16), .NAME("u_top.responses_hold")) u_responses_load (
    .clk    (ring_clk),
    .active (monitors_on),
    .load   (u_top.responses_sample),
    .word   (u_top.responses_hold)
  );

  // Core-side loads of the configuration and the tile enable mask
  copy_monitor #(.WIDTH(28), .COPY_WIDTH(28), .NAME("u_tile.transfer")) u_transfer_load (
    .clk         (core_clk),
    .active      (monitors_on),
    .reset       (rst),
    .acknowledge (u_tile.acknowledge),
    .copy        ({m_minus_one, seed, threshold}),
    .word        (u_tile.transfer)
  );

  copy_monitor #(.WIDTH(8), .COPY_WIDTH(8), .NAME("u_top.enable_hold")) u_enable_load (
    .clk         (core_clk),
    .active      (monitors_on),
    .reset       (rst),
    .acknowledge (u_top.enable_acknowledge),
    .copy        (tile_enable),
    .word        (u_top.enable_hold)
  );

  // Request toggles
  handshake_monitor #(.NAME("u_tile.request")) u_tile_handshake (
    .active      (monitors_on),
    .request     (u_tile.request),
    .acknowledge (u_tile.acknowledge)
  );

  handshake_monitor #(.NAME("u_top.responses_request")) u_responses_handshake (
    .active      (monitors_on),
    .request     (u_top.responses_request),
    .acknowledge (u_top.responses_acknowledge)
  );

  handshake_monitor #(.NAME("u_top.enable_request")) u_enable_handshake (
    .active      (monitors_on),
    .request     (u_top.enable_request),
    .acknowledge (u_top.enable_acknowledge)
  );

  // ==========================================================================
  // Core side: reset and status inputs
  // ==========================================================================

  int      core_reset_left = 24;
  int      ring_reset_left = 10;
  bit      core_reset_acted = 1'b0;
  realtime act_time = 0.0;
  realtime last_reset_start = 0.0;
  realtime last_write_time = 0.0;
  realtime writes_held_until = 0.0;

  // The status inputs clear at every core edge that finds rst high, as the
  // tile's counters and state do, and change often otherwise.
  initial begin
    process::self().srandom(run_seed() * 16 + 2);
    forever begin
      @(posedge core_clk);
      if (rst === 1'b1) begin
        if (!core_reset_acted)
          act_time = $realtime;
        core_reset_acted = 1'b1;
        state           <= '0;
        drop_count      <= '0;
        response_count  <= '0;
        sequence_number <= '0;
        response_sent   <= 1'b0;
      end else begin
        core_reset_acted = 1'b0;
        if ($urandom_range(3, 0) == 0)
          state <= 3'($urandom_range(5, 1));
        if ($urandom_range(5, 0) == 0)
          drop_count <= drop_count + 16'd1;
        if ($urandom_range(5, 0) == 0)
          response_count <= response_count + 16'd1;
        if ($urandom_range(3, 0) == 0)
          sequence_number <= sequence_number + 16'd1;
        response_sent <= ($urandom_range(5, 0) == 0);
      end

      if (core_reset_left > 0) begin
        if (rst !== 1'b1)
          last_reset_start = $realtime;
        rst <= 1'b1;
        core_reset_left--;
      end else if (rst === 1'b1) begin
        rst <= 1'b0;
        writes_held_until = $realtime + real'(SAMPLE_CYCLES + 2) * RING_PERIOD;
        fork
          check_recovery("core", $realtime);
        join_none
      end
    end
  end

  // ==========================================================================
  // Ring side: reset, frames to the tile's node and TILE_ENABLE writes
  // ==========================================================================

  // Ring-side register values as written, for the check after each reset
  logic [3:0]  written_m_minus_one = 4'd3;
  logic [11:0] written_seed = 12'd3071;
  logic [11:0] written_threshold = 12'h840;
  logic [7:0]  written_enable = 8'hFF;

  int          frame_step = 0;
  logic [7:0]  frame_address;
  logic [15:0] frame_data;
  bit          data_pending = 1'b0;
  bit          enable_pending = 1'b0;

  initial begin
    process::self().srandom(run_seed() * 16 + 3);
    forever begin
      @(posedge ring_clk);

      // Words driven at the last edge land at this one
      if (ring_rst === 1'b1) begin
        written_m_minus_one = 4'd3;
        written_seed        = 12'd3071;
        written_threshold   = 12'h840;
        written_enable      = 8'hFF;
      end
      if (data_pending) begin
        case (frame_address)
          8'h01:   written_m_minus_one = frame_data[3:0];
          8'h02:   written_seed = frame_data[11:0];
          default: written_threshold = frame_data[11:0];
        endcase
        last_write_time = $realtime;
      end
      if (enable_pending) begin
        written_enable  = register_write_data;
        last_write_time = $realtime;
      end
      data_pending   = 1'b0;
      enable_pending = 1'b0;

      // Frames are never cut by a ring reset, so the node's word count stays aligned
      if (frame_step == 1) begin
        frame_data = 16'($urandom);
        ring_in_valid <= 1'b1;
        ring_in_data  <= frame_data;
        frame_step    = 0;
        data_pending  = 1'b1;
      end else if (ring_reset_left > 0) begin
        if (ring_rst !== 1'b1)
          last_reset_start = $realtime;
        ring_rst      <= 1'b1;
        ring_in_valid <= 1'b0;
        ring_reset_left--;
      end else if (ring_rst === 1'b1) begin
        ring_rst      <= 1'b0;
        ring_in_valid <= 1'b0;
        writes_held_until = $realtime + real'(SAMPLE_CYCLES + 2) * RING_PERIOD;
        fork
          check_recovery("ring", $realtime);
        join_none
      end else if ($realtime >= writes_held_until && $urandom_range(11, 0) == 0) begin
        frame_address = 8'($urandom_range(3, 1));
        ring_in_valid <= 1'b1;
        ring_in_data  <= {1'b1, 4'd1, 3'b000, frame_address};
        frame_step    = 1;
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data  <= 16'($urandom);
      end

      if (ring_rst === 1'b0 && ring_reset_left == 0 && $realtime >= writes_held_until && $urandom_range(15, 0) == 0) begin
        register_write      <= 1'b1;
        register_address    <= 8'h01;
        register_write_data <= 8'($urandom);
        enable_pending      = 1'b1;
      end else begin
        register_write      <= 1'b0;
        register_address    <= 8'($urandom_range(3, 0));
        register_write_data <= 8'($urandom);
      end
    end
  end

  // ==========================================================================
  // Checks after a reset and while a core reset is held
  // ==========================================================================

  int recovery_checked = 0;
  int recovery_skipped = 0;
  int recovery_violations = 0;
  int held_samples = 0;
  int held_violations = 0;

  // The core copies take the ring's values within 8 ring cycles of a reset's end
  task automatic check_recovery(string kind, realtime end_time);
    repeat (SAMPLE_CYCLES)
      @(posedge ring_clk);
    @(negedge ring_clk);
    if (!monitors_on || rst !== 1'b0 || ring_rst !== 1'b0 || core_reset_left > 0 || ring_reset_left > 0 ||
        last_reset_start > end_time || last_write_time > end_time) begin
      recovery_skipped++;
      return;
    end
    recovery_checked++;
    if (m_minus_one !== written_m_minus_one || seed !== written_seed || threshold !== written_threshold ||
        tile_enable !== written_enable) begin
      recovery_violations++;
      if (recovery_violations <= 5)
        $display("violation: %0d ring cycles after a %s reset ended at %0.1f ps, the core copies %h %h %h %h differ from the ring's %h %h %h %h",
                 SAMPLE_CYCLES, kind, end_time, m_minus_one, seed, threshold, tile_enable, written_m_minus_one,
                 written_seed, written_threshold, written_enable);
    end
  endtask

  // A read made while a core reset is held finds the cleared inputs from 8 ring cycles after it acted
  initial begin
    forever begin
      @(negedge ring_clk);
      if (monitors_on && rst === 1'b1 && core_reset_acted &&
          $realtime >= act_time + real'(SAMPLE_CYCLES) * RING_PERIOD) begin
        held_samples++;
        if (u_tile.ring_status !== '0 || u_top.responses_ring !== '0) begin
          held_violations++;
          if (held_violations <= 5)
            $display("violation: %0.1f ring cycles into a held core reset, ring_status is %h and responses_ring %0d, expected 0",
                     ($realtime - act_time) / RING_PERIOD, u_tile.ring_status, u_top.responses_ring);
        end
      end
    end
  end

  // ==========================================================================
  // Age of the ring-side copies
  // ==========================================================================

  // Interface section 4.3: a read returns a core-domain value at most 8
  // ring_clk cycles old. Section 6 excepts the first frame after a ring
  // reset, which may return a value from before the reset, or after
  // power-up any value. The word at the first ring edge out of reset is
  // taken into the top's port register, so a read frame's data word reaches
  // node 0 at the third edge and node 1 at the fourth, and reads there the
  // copy as the second or third edge left it. The second frame's data word
  // reaches node 0 at the fifth edge at the earliest. Each copy is therefore
  // judged from the fourth edge out of reset on, at every falling edge, and
  // must equal a value that the core side held within the last 8 cycles.
  typedef struct {
    realtime     start;
    logic [50:0] value;
  } status_entry;

  status_entry status_history[$];
  status_entry responses_history[$];

  // A value begins when the inputs change; changes in one time step merge
  function automatic void record_value(ref status_entry history[$], input logic [50:0] value);
    status_entry entry;
    if (history.size() > 0 && history[$].start == $realtime) begin
      history[$].value = value;
      return;
    end
    entry.start = $realtime;
    entry.value = value;
    history.push_back(entry);
    while (history.size() > 2 && history[1].start < $realtime - real'(4 * SAMPLE_CYCLES) * RING_PERIOD)
      void'(history.pop_front());
  endfunction

  // Whether value stood at any time from time from to now
  function automatic bit held_since(ref status_entry history[$], input logic [50:0] value, input realtime from);
    for (int i = history.size() - 1; i >= 0; i--) begin
      if (history[i].value === value)
        return 1'b1;
      if (history[i].start <= from)
        return 1'b0;
    end
    return 1'b0;
  endfunction

  initial begin
    #1.0;
    $display("power-up: primed %b, status_hold %h, responses_primed %b, responses_hold %h",
             u_tile.primed, u_tile.status_hold, u_top.responses_primed, u_top.responses_hold);
  end

  initial begin
    record_value(status_history, '0);
    record_value(responses_history, '0);
  end

  always @(state or drop_count or response_count or sequence_number)
    record_value(status_history, {state, drop_count, response_count, sequence_number});

  always @(u_top.responses_core)
    record_value(responses_history, 51'(u_top.responses_core));

  // Ring edges since the last ring reset, the first edge out of it counting 1
  int ring_edges_out = 0;

  always @(posedge ring_clk) begin
    if (ring_rst !== 1'b0)
      ring_edges_out = 0;
    else
      ring_edges_out++;
  end

  int first_frame_samples = 0;
  int first_frame_old = 0;
  int age_samples = 0;
  int age_violations = 0;
  int ring_releases = 0;

  initial begin
    realtime from;
    bit      tile_current;
    bit      top_current;
    forever begin
      @(negedge ring_clk);
      if (ring_edges_out == 0)
        continue;
      if (ring_edges_out == 1) begin
        ring_releases++;
        if (ring_releases == 1)
          $display("power-up: at the first edge out of ring reset primed %b and responses_primed %b, ring_status %h and responses_ring %h",
                   u_tile.primed, u_top.responses_primed, u_tile.ring_status, u_top.responses_ring);
      end
      if (ring_releases == 1 && ring_edges_out == 4)
        $display("power-up: at the fourth edge ring_status %h and responses_ring %h",
                 u_tile.ring_status, u_top.responses_ring);
      from         = $realtime - real'(SAMPLE_CYCLES) * RING_PERIOD;
      tile_current = held_since(status_history, u_tile.ring_status, from);
      top_current  = held_since(responses_history, 51'(u_top.responses_ring), from);
      if (ring_edges_out < 4) begin
        first_frame_samples++;
        if (!tile_current || !top_current)
          first_frame_old++;
      end else begin
        age_samples++;
        if (!tile_current || !top_current) begin
          age_violations++;
          if (age_violations <= 5)
            $display("violation: %0d ring edges after a ring reset, %s %h is no value of the last %0d ring cycles",
                     ring_edges_out, tile_current ? "responses_ring" : "ring_status",
                     tile_current ? 51'(u_top.responses_ring) : u_tile.ring_status, SAMPLE_CYCLES);
        end
      end
    end
  end

  // ==========================================================================
  // Reset schedule
  // ==========================================================================

  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_reset_left = cycles;
    wait (core_reset_left == 0);
    wait (rst === 1'b0);
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_reset_left = cycles;
    wait (ring_reset_left == 0);
    wait (ring_rst === 1'b0);
  endtask

  initial begin
    int short_left;
    int long_left;
    int ring_left;
    int pick;
    int loads;
    int toggles;
    int violations;
    realtime closest;
    process::self().srandom(run_seed() * 16 + 4);
    $display("seed %0d", run_seed());

    // Both resets from time 0, long enough to define every register
    wait (core_reset_left == 0 && ring_reset_left == 0);
    wait (rst === 1'b0 && ring_rst === 1'b0);
    repeat (20)
      @(posedge ring_clk);
    monitors_on = 1'b1;

    // Resets in random order at random spacing
    short_left = CORE_RESETS;
    long_left  = LONG_RESETS;
    ring_left  = RING_RESETS;
    while (short_left + long_left + ring_left > 0) begin
      repeat ($urandom_range(300, 4))
        @(negedge core_clk);
      pick = $urandom_range(short_left + long_left + ring_left - 1, 0);
      if (pick < short_left) begin
        core_reset(CORE_RESET_CYCLES);
        short_left--;
      end else if (pick < short_left + long_left) begin
        core_reset($urandom_range(300, 120));
        long_left--;
      end else begin
        ring_reset(RING_RESET_CYCLES);
        ring_left--;
      end
    end
    repeat (SAMPLE_CYCLES + 12)
      @(posedge ring_clk);

    // Summary
    loads      = u_status_load.loads + u_responses_load.loads;
    toggles    = u_tile_handshake.toggles + u_responses_handshake.toggles + u_enable_handshake.toggles;
    closest    = (u_status_load.closest < u_responses_load.closest) ? u_status_load.closest : u_responses_load.closest;
    violations = u_status_load.violations + u_responses_load.violations + u_transfer_load.violations +
                 u_enable_load.violations + u_tile_handshake.violations + u_responses_handshake.violations +
                 u_enable_handshake.violations + recovery_violations + held_violations + age_violations;
    $display("resets: %0d core of %0d cycles, %0d core of 120 to 300 cycles, %0d ring of %0d cycles", CORE_RESETS,
             CORE_RESET_CYCLES, LONG_RESETS, RING_RESETS, RING_RESET_CYCLES);
    $display("ring-side loads: status_hold %0d (%0d violations, closest %0.1f ps), responses_hold %0d (%0d, %0.1f ps)",
             u_status_load.loads, u_status_load.violations, u_status_load.closest, u_responses_load.loads,
             u_responses_load.violations, u_responses_load.closest);
    $display("core-side loads: transfer %0d (%0d violations, closest %0.1f ps), enable_hold %0d (%0d, %0.1f ps)",
             u_transfer_load.loads, u_transfer_load.violations, u_transfer_load.closest, u_enable_load.loads,
             u_enable_load.violations, u_enable_load.closest);
    $display("request toggles: request %0d (%0d violations), responses_request %0d (%0d), enable_request %0d (%0d)",
             u_tile_handshake.toggles, u_tile_handshake.violations, u_responses_handshake.toggles,
             u_responses_handshake.violations, u_enable_handshake.toggles, u_enable_handshake.violations);
    $display("core copies after a reset: %0d checked, %0d skipped for a reset or write in the window, %0d violations",
             recovery_checked, recovery_skipped, recovery_violations);
    $display("status in held core resets: %0d samples, %0d violations", held_samples, held_violations);
    $display("ring copies from the fourth edge after a ring reset: %0d samples over %0d ring resets, %0d violations",
             age_samples, ring_releases, age_violations);
    $display("ring copies in the first frame after a ring reset (interface, section 6): %0d of %0d samples older than %0d ring cycles",
             first_frame_old, first_frame_samples, SAMPLE_CYCLES);

    // Every group must have checked something
    if (u_status_load.loads == 0 || u_responses_load.loads == 0 || u_transfer_load.loads == 0 ||
        u_enable_load.loads == 0 || u_tile_handshake.toggles == 0 || u_responses_handshake.toggles == 0 ||
        u_enable_handshake.toggles == 0 || recovery_checked == 0 || held_samples == 0 || age_samples == 0 ||
        ring_releases < RING_RESETS + 1) begin
      $display("CROSSING FAIL: a monitor checked nothing");
      $error("crossing test failed");
    end else if (violations > 0) begin
      $display("CROSSING FAIL: %0d loads checked, %0d toggles checked, %0d violations, closest load %0.1f ps", loads,
               toggles, violations, closest);
      $error("crossing test failed");
    end else begin
      $display("CROSSING PASS: %0d loads checked, %0d toggles checked, 0 violations, closest load %0.1f ps", loads,
               toggles, closest);
    end
    $finish;
  end

endmodule
