// ===========================================================================
// ppe_tb.sv   Self-checking top-level testbench of Itacare-PPE
// ===========================================================================
`timescale 1ns/1ps

module ppe_tb;

  import ppe_ref_pkg::*;
  import ppe_stim_pkg::*;

  localparam int ACCEPT = 0;
  localparam int DROP = 1;
  localparam int UNSEEN = 2;

  localparam int KIND_EXACT = 0;
  localparam int KIND_READ = 1;

  localparam int TOP_NODE = 0;
  localparam int REG_ID = 8'h00;
  localparam int REG_TILE_ENABLE = 8'h01;
  localparam int REG_RESPONSES = 8'h02;
  localparam int REG_REVISION = 8'h03;
  localparam int REG_PROBE_CONFIG = 8'h01;
  localparam int REG_SEED = 8'h02;
  localparam int REG_THRESHOLD = 8'h03;
  localparam int REG_STATUS = 8'h04;
  localparam int REG_DROP_COUNT = 8'h05;
  localparam int REG_RESPONSE_COUNT = 8'h06;
  localparam int REG_SEQUENCE = 8'h07;

  localparam int STATE_IDLE = 1;
  localparam int STATE_ACCUMULATE = 2;
  localparam int STATE_FIT = 3;
  localparam int STATE_EQUALIZE = 4;
  localparam int STATE_OUTPUT = 5;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fft_valid = 1'b0;
  logic [49:0] fft_data = '0;
  logic        rng_valid;
  logic [51:0] rng_data;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic [2:0]  m_axis_tid;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b1;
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

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real core_period = 0.9765625;
  real ring_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.25;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // ==========================================================================
  // Errors and verdict
  // ==========================================================================

  int errors = 0;
  string test_name = "";

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR at %t: %s", $realtime, text);
    if (errors == 40)
      $display("ERROR further errors not printed");
  endfunction

  task automatic finish_test();
    if (errors == 0) begin
      $display("test %s done at %t", test_name, $realtime);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: test %s, %0d errors", test_name, errors);
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Expected state of the design
  // ==========================================================================

  ppe_response expected [8][$];
  ppe_response records [8][$];
  bit checked [8];
  int sequence_next [8];
  int drops [8];
  int completed [8];
  int pending [8];
  int responses_total = 0;
  bit tile_enabled [8];

  // Ring-side register copies
  int config_m [8];
  int config_seed [8];
  int config_threshold [8];
  int tile_enable_mask = 8'hFF;

  // Bank enables since the last core reset
  longint unsigned bank_base_reads = 0;
  longint unsigned bank_base_writes = 0;
  longint bank_expected_reads = 0;
  longint bank_expected_writes = 0;
  bit bank_defined = 0;

  function automatic void reset_core_model();
    for (int c = 0; c < 8; c++) begin
      expected[c].delete();
      records[c].delete();
      sequence_next[c] = 0;
      drops[c] = 0;
      completed[c] = 0;
      pending[c] = 0;
    end
    responses_total = 0;
  endfunction

  function automatic void reset_ring_model();
    for (int c = 0; c < 8; c++) begin
      config_m[c] = 4;
      config_seed[c] = 3071;
      config_threshold[c] = 12'h840;
      tile_enabled[c] = 1;
    end
    tile_enable_mask = 8'hFF;
  endfunction

  initial begin
    for (int c = 0; c < 8; c++)
      checked[c] = 1;
    reset_core_model();
    reset_ring_model();
  end

  // ==========================================================================
  // Core-domain edge bookkeeping, monitors and drivers
  // ==========================================================================

  longint core_cycle = 0;
  int core_low = 0;
  int core_high = 0;
  bit core_started = 0;

  // FFT bus queue
  typedef struct packed {
    logic        mark;
    logic        valid;
    logic [49:0] data;
  } bus_word_t;

  bus_word_t bus_queue [$];
  int bus_hold = 0;
  bit bus_hold_reset = 0;
  int channel_size [8];
  longint mark_cycle [8];
  longint probe_words_sent = 0;

  // Output ready
  int ready_mode = 0;
  int ready_percent = 100;
  int ready_stall = 0;

  // Stream monitor
  bit axis_busy = 0;
  int axis_channel = 0;
  int axis_beat = 0;
  int axis_size = 0;
  int axis_errors = 0;
  ppe_response axis_expect;
  bit axis_stalled = 0;
  logic [67:0] axis_held;
  int grants [$];
  longint done_cycle [8];
  int done_count [8];
  longint beats_total = 0;
  int records_total = 0;
  longint rng_cycle [8];
  int rng_count [8];
  logic [63:0] header_seen [8];
  longint header_cycle [8];

  initial begin
    for (int c = 0; c < 8; c++) begin
      done_cycle[c] = -100000;
      done_count[c] = 0;
      channel_size[c] = 2048;
      rng_cycle[c] = 0;
      rng_count[c] = 0;
      header_seen[c] = '0;
      header_cycle[c] = 0;
    end
  end

  function automatic string coefficient_text(bit [63:0] beat);
    return $sformatf("c_I %0d c_Q %0d NR %0d", $signed(beat[23:0]), $signed(beat[47:24]), beat[63:48]);
  endfunction

  function automatic string header_text(bit [63:0] header);
    return $sformatf("seq %0d failed %0d n4096 %0d M %0d n %0d timing %0d top %0h", header[15:0], header[16], header[17],
                     header[22:18], header[35:23], $signed(header[51:36]), header[63:52]);
  endfunction

  function automatic string record_text(bit [51:0] record);
    return $sformatf("ch %0d failed %0d timing %0d phase %0d power %0d", record[2:0], record[3], $signed(record[19:4]),
                     record[35:20], record[51:36]);
  endfunction

  function automatic void stream_beat();
    logic [63:0] data;
    data = m_axis_tdata;
    beats_total++;
    if (!axis_busy) begin
      axis_busy = 1;
      axis_channel = m_axis_tid;
      axis_beat = 0;
      axis_errors = 0;
      axis_size = data[17] ? 4096 : 2048;
      grants.push_back(m_axis_tid);
      header_seen[m_axis_tid] = data;
      header_cycle[m_axis_tid] = core_cycle;
      axis_expect = null;
      if (m_axis_tlast)
        fail($sformatf("channel %0d: tlast on a header beat", m_axis_tid));
      if (data[63:52] != 0)
        fail($sformatf("channel %0d: header bits 63:52 are %0h", m_axis_tid, data[63:52]));
      if (checked[m_axis_tid]) begin
        if (expected[m_axis_tid].size() == 0) begin
          fail($sformatf("channel %0d: unexpected response, header %s", m_axis_tid, header_text(data)));
        end else begin
          axis_expect = expected[m_axis_tid].pop_front();
          if (!axis_expect.record_seen)
            fail($sformatf("channel %0d %s: header before its ranging record", m_axis_tid, axis_expect.name));
          if (data != axis_expect.header)
            fail($sformatf("channel %0d %s: header %s, expected %s", m_axis_tid, axis_expect.name, header_text(data),
                           header_text(axis_expect.header)));
        end
      end
      if (m_axis_tlast)
        axis_busy = 0;
    end else begin
      if (m_axis_tid != axis_channel)
        fail($sformatf("tid changed from %0d to %0d inside a response", axis_channel, m_axis_tid));
      if (axis_expect != null && axis_beat < axis_expect.size && data != axis_expect.beats[axis_beat]) begin
        axis_errors++;
        if (axis_errors <= 4)
          fail($sformatf("channel %0d %s: beat %0d is %s, expected %s", axis_channel, axis_expect.name, axis_beat,
                         coefficient_text(data), coefficient_text(axis_expect.beats[axis_beat])));
      end
      axis_beat++;
      if (m_axis_tlast !== (axis_beat == axis_size))
        fail($sformatf("channel %0d: tlast %0d at coefficient beat %0d of %0d", axis_channel, m_axis_tlast, axis_beat,
                       axis_size));
      if (m_axis_tlast || axis_beat == axis_size) begin
        if (axis_errors > 4)
          fail($sformatf("channel %0d: %0d beats differ in all", axis_channel, axis_errors));
        axis_busy = 0;
        done_cycle[axis_channel] = core_cycle;
        done_count[axis_channel]++;
        if (pending[axis_channel] > 0)
          pending[axis_channel]--;
      end
    end
  endfunction

  function automatic void monitor_stream();
    logic [67:0] now;
    if (!core_started)
      return;
    if (core_low >= 4) begin
      if (m_axis_tvalid !== 1'b0)
        fail("m_axis_tvalid is not low in core reset");
      axis_stalled = 0;
      return;
    end
    now = {m_axis_tlast, m_axis_tid, m_axis_tdata};
    if ($isunknown(m_axis_tvalid))
      fail("m_axis_tvalid is unknown");
    if (axis_stalled && (m_axis_tvalid !== 1'b1 || now !== axis_held))
      fail("a stream beat changed or was withdrawn before it moved");
    axis_stalled = 0;
    if (m_axis_tvalid === 1'b1) begin
      if ($isunknown(now))
        fail("stream beat is unknown while valid");
      if (m_axis_tready) begin
        stream_beat();
      end else begin
        axis_stalled = 1;
        axis_held = now;
      end
    end
  endfunction

  function automatic void monitor_ranging();
    int channel;
    ppe_response expect_record;
    if (!core_started)
      return;
    if (core_low >= 4) begin
      if (rng_valid !== 1'b0)
        fail("rng_valid is not low in core reset");
      return;
    end
    if ($isunknown(rng_valid))
      fail("rng_valid is unknown");
    if (rng_valid !== 1'b1)
      return;
    if ($isunknown(rng_data))
      fail("rng_data is unknown while valid");
    channel = rng_data[2:0];
    records_total++;
    rng_cycle[channel] = core_cycle;
    rng_count[channel]++;
    if (!checked[channel])
      return;
    if (records[channel].size() == 0) begin
      fail($sformatf("unexpected ranging record %s", record_text(rng_data)));
      return;
    end
    expect_record = records[channel].pop_front();
    expect_record.record_seen = 1;
    if (rng_data != expect_record.record)
      fail($sformatf("channel %0d %s: ranging record %s, expected %s", channel, expect_record.name, record_text(rng_data),
                     record_text(expect_record.record)));
  endfunction

  function automatic void queue_data_symbol(int channel);
    bus_word_t word;
    int size;
    size = channel_size[channel];
    for (int k = 0; k < size; k++) begin
      word.mark = 0;
      word.valid = 1;
      word.data = {1'b0, k == size - 1, 1'b0, channel[2:0], k[11:0], 16'($urandom), 16'($urandom)};
      bus_queue.push_back(word);
    end
  endfunction

  function automatic void drive_fft();
    bus_word_t word;
    // A held queue waits for a core reset, then for the edge before the one given
    if (bus_hold > 0 && core_low > 0)
      bus_hold_reset = 1;
    if (bus_queue.size() > 0 && !(bus_hold > 0 && (!bus_hold_reset || core_high < bus_hold - 1))) begin
      word = bus_queue.pop_front();
      check_rate(word);
      fft_valid <= word.valid;
      fft_data <= word.data;
      if (word.mark)
        mark_cycle[word.data[46:44]] = core_cycle + 1;
      if (word.valid && word.data[49])
        probe_words_sent++;
    end else begin
      fft_valid <= 1'b0;
      fft_data <= {$urandom, $urandom};
    end
  endfunction

  function automatic void drive_ready();
    if (ready_stall > 0) begin
      ready_stall--;
      m_axis_tready <= 1'b0;
    end else if (ready_mode == 0) begin
      m_axis_tready <= 1'b1;
    end else if (ready_mode == 1) begin
      m_axis_tready <= ($urandom_range(99, 0) < ready_percent);
      if ($urandom_range(999, 0) == 0)
        ready_stall = $urandom_range(300, 50);
    end else begin
      m_axis_tready <= 1'b0;
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_low++;
      core_high = 0;
      if (core_low == 4)
        core_started = 1;
    end else begin
      core_low = 0;
      if (core_high < 1000000)
        core_high++;
    end
    monitor_stream();
    monitor_ranging();
    if (core_low == 3) begin
      axis_busy = 0;
      axis_stalled = 0;
      reset_core_model();
    end
    drive_fft();
    drive_ready();
  end

  // ==========================================================================
  // Ring-domain edge bookkeeping, monitor and driver
  // ==========================================================================

  longint ring_cycle = 0;
  int ring_low = 0;
  int ring_high = 0;
  bit ring_started = 0;

  typedef struct packed {
    logic        valid;
    logic [15:0] data;
    logic [31:0] tag;
  } ring_word_t;

  typedef struct packed {
    logic [63:0] edge_number;
    logic [15:0] data;
    logic        kind;
    logic [31:0] tag;
  } ring_expect_t;

  ring_word_t ring_queue [$];
  ring_expect_t ring_expect [$];
  int ring_hold = 0;
  bit ring_hold_reset = 0;
  int ring_in_tag = 0;
  int ring_taken = 0;
  logic [15:0] ring_header = '0;
  int ring_tag_next = 0;
  int ring_done_tag = 0;
  int ring_value [int];
  realtime ring_header_time = 0;
  realtime ring_start_time [int];
  longint ring_words_out = 0;

  function automatic void monitor_ring();
    ring_expect_t item;
    if (!ring_started)
      return;
    if (ring_low >= 4) begin
      if (ring_out_valid !== 1'b0)
        fail("ring_out_valid is not low in ring reset");
      return;
    end
    if ($isunknown(ring_out_valid))
      fail("ring_out_valid is unknown");
    while (ring_expect.size() > 0 && ring_expect[0].edge_number < ring_cycle) begin
      item = ring_expect.pop_front();
      fail($sformatf("ring word %04h did not leave at ring cycle %0d", item.data, item.edge_number));
    end
    if (ring_expect.size() > 0 && ring_expect[0].edge_number == ring_cycle) begin
      item = ring_expect.pop_front();
      ring_words_out++;
      if (ring_out_valid !== 1'b1) begin
        fail($sformatf("ring word %04h missing 11 cycles after it entered", item.data));
      end else if (item.kind == KIND_EXACT) begin
        if (ring_out_data !== item.data)
          fail($sformatf("ring word out %04h, expected %04h", ring_out_data, item.data));
      end else begin
        if ($isunknown(ring_out_data))
          fail("ring read data is unknown");
        ring_value[item.tag] = ring_out_data;
      end
      if (item.tag != 0)
        ring_done_tag = item.tag;
    end else if (ring_out_valid !== 1'b0) begin
      fail($sformatf("unexpected ring word %04h", ring_out_data));
    end
  endfunction

  function automatic void take_ring_word();
    ring_expect_t item;
    logic [3:0] node;
    if (!(ring_low == 0 && ring_high >= 5) || ring_in_valid !== 1'b1)
      return;
    item.edge_number = ring_cycle + 11;
    item.tag = ring_in_tag;
    item.kind = KIND_EXACT;
    item.data = ring_in_data;
    if (ring_taken % 2 == 0) begin
      ring_header = ring_in_data;
      ring_header_time = $realtime;
      node = ring_in_data[14:11];
      item.data[14:11] = (node > 8) ? node - 8 : 4'd0;
    end else if (!ring_header[15] && ring_header[14:11] <= 8) begin
      item.kind = KIND_READ;
    end
    if (ring_taken % 2 == 1 && item.tag != 0)
      ring_start_time[item.tag] = ring_header_time;
    ring_taken++;
    ring_expect.push_back(item);
  endfunction

  function automatic void drive_ring();
    ring_word_t word;
    if (ring_hold > 0 && ring_low > 0)
      ring_hold_reset = 1;
    if (ring_queue.size() > 0 && !(ring_hold > 0 && (!ring_hold_reset || ring_high < ring_hold - 1))) begin
      word = ring_queue.pop_front();
      ring_in_valid <= word.valid;
      ring_in_data <= word.data;
      ring_in_tag <= word.tag;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 16'($urandom);
      ring_in_tag <= 0;
    end
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      ring_low++;
      ring_high = 0;
      if (ring_low == 4)
        ring_started = 1;
    end else begin
      ring_low = 0;
      if (ring_high < 1000000)
        ring_high++;
    end
    monitor_ring();
    if (ring_low == 3) begin
      ring_expect.delete();
      ring_taken = 0;
    end
    take_ring_word();
    drive_ring();
  end

  // ==========================================================================
  // Ring accesses
  // ==========================================================================

  function automatic int ring_frame(bit write, int node, int address, int data, int gap, bit [2:0] reserved = 3'b000);
    ring_word_t word;
    word.valid = 1;
    word.data = {write, node[3:0], reserved, address[7:0]};
    word.tag = 0;
    ring_queue.push_back(word);
    for (int i = 0; i < gap; i++) begin
      word.valid = 0;
      word.data = 16'($urandom);
      ring_queue.push_back(word);
    end
    ring_tag_next++;
    word.valid = 1;
    word.data = data[15:0];
    word.tag = ring_tag_next;
    ring_queue.push_back(word);
    return ring_tag_next;
  endfunction

  task automatic ring_wait(int tag);
    while (ring_done_tag < tag)
      @(negedge ring_clk);
  endtask

  task automatic ring_read(int node, int address, output int value);
    int tag;
    tag = ring_frame(0, node, address, $urandom_range(65535, 0), 0);
    ring_wait(tag);
    value = ring_value[tag];
  endtask

  task automatic ring_write(int node, int address, int value);
    int tag;
    tag = ring_frame(1, node, address, value, 0);
    ring_wait(tag);
  endtask

  task automatic expect_register(int node, int address, int value, string what);
    int got;
    ring_read(node, address, got);
    if (got != value)
      fail($sformatf("%s: node %0d register %02h reads %04h, expected %04h", what, node, address, got, value));
  endtask

  // The expected REVISION is the release being made, which the build passes
  // as +revision=HEX. A read without it fails rather than compare with a
  // value that no release stated.
  task automatic expect_revision(string what);
    string text;
    int value;
    if (!$value$plusargs("revision=%s", text) || text.len() != 4 || $sscanf(text, "%h", value) != 1 ||
        $sformatf("%04h", value) != text.tolower())
      fail($sformatf("%s: no expected value, the run needs +revision= and four hex digits", what));
    else
      expect_register(TOP_NODE, REG_REVISION, value, what);
  endtask

  task automatic settle_ring(int cycles);
    repeat (cycles)
      @(negedge ring_clk);
  endtask

  // Writes the configuration of tile c and waits for it to reach the core side
  task automatic configure_tile(int c, int m, int seed, int theta, int floor_shift = 8);
    int tag;
    tag = ring_frame(1, c + 1, REG_PROBE_CONFIG, m - 1, 0);
    tag = ring_frame(1, c + 1, REG_SEED, seed, 0);
    tag = ring_frame(1, c + 1, REG_THRESHOLD, (floor_shift << 8) | theta, 0);
    ring_wait(tag);
    settle_ring(10);
    config_m[c] = m;
    config_seed[c] = seed;
    config_threshold[c] = (floor_shift << 8) | theta;
  endtask

  task automatic enable_tiles(int mask);
    ring_write(TOP_NODE, REG_TILE_ENABLE, mask);
    settle_ring(12);
    tile_enable_mask = mask & 8'hFF;
    for (int c = 0; c < 8; c++)
      tile_enabled[c] = mask[c];
  endtask

  // Reads every count and state register and compares them with the model
  task automatic check_counters(string where);
    int tags [8][4];
    int top_tag;
    int value;
    for (int c = 0; c < 8; c++) begin
      tags[c][0] = ring_frame(0, c + 1, REG_STATUS, 0, 0);
      tags[c][1] = ring_frame(0, c + 1, REG_DROP_COUNT, 0, 0);
      tags[c][2] = ring_frame(0, c + 1, REG_RESPONSE_COUNT, 0, 0);
      tags[c][3] = ring_frame(0, c + 1, REG_SEQUENCE, 0, 0);
    end
    top_tag = ring_frame(0, TOP_NODE, REG_RESPONSES, 0, 0);
    ring_wait(top_tag);
    for (int c = 0; c < 8; c++) begin
      if (ring_value[tags[c][0]] != STATE_IDLE)
        fail($sformatf("%s: tile %0d STATUS %0d, expected IDLE", where, c, ring_value[tags[c][0]]));
      if (ring_value[tags[c][1]] != (drops[c] & 16'hFFFF))
        fail($sformatf("%s: tile %0d DROP_COUNT %0d, expected %0d", where, c, ring_value[tags[c][1]], drops[c]));
      if (ring_value[tags[c][2]] != (completed[c] & 16'hFFFF))
        fail($sformatf("%s: tile %0d RESPONSE_COUNT %0d, expected %0d", where, c, ring_value[tags[c][2]], completed[c]));
      if (ring_value[tags[c][3]] != (sequence_next[c] & 16'hFFFF))
        fail($sformatf("%s: tile %0d SEQUENCE %0d, expected %0d", where, c, ring_value[tags[c][3]], sequence_next[c]));
    end
    if (ring_value[top_tag] != (responses_total & 16'hFFFF))
      fail($sformatf("%s: RESPONSES %0d, expected %0d", where, ring_value[top_tag], responses_total));
  endtask

  // ==========================================================================
  // Bank enables
  // ==========================================================================

  function automatic void bank_baseline();
    bank_base_reads = ppe_bench_pkg::bank_reads;
    bank_base_writes = ppe_bench_pkg::bank_writes;
    bank_expected_reads = 0;
    bank_expected_writes = 8 * 2048;
    bank_defined = 1;
  endfunction

  task automatic check_banks(string where);
    longint reads;
    longint writes;
    @(negedge core_clk);
    reads = longint'(ppe_bench_pkg::bank_reads - bank_base_reads);
    writes = longint'(ppe_bench_pkg::bank_writes - bank_base_writes);
    if (!bank_defined)
      return;
    if (reads != bank_expected_reads || writes != bank_expected_writes)
      fail($sformatf("%s: bank enables %0d reads and %0d writes, expected %0d and %0d", where, reads, writes,
                     bank_expected_reads, bank_expected_writes));
    else
      $display("%s: bank enables %0d reads and %0d writes as counted", where, reads, writes);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets fall just after time 0, so that the reset edges count from a real fall
  task automatic power_on();
    #0.1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (24)
          @(negedge core_clk);
        bank_baseline();
        core_rst_n = 1'b1;
      end
      begin
        repeat (10)
          @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    reset_ring_model();
    repeat (400)
      @(negedge core_clk);
    while (ring_high < 6)
      @(negedge ring_clk);
  endtask

  // Core reset of the given length in core_clk cycles, asserted and released between edges
  task automatic core_reset(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    for (int i = 1; i <= cycles; i++) begin
      @(negedge core_clk);
      if (i == 4)
        bank_baseline();
    end
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (cycles)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    reset_ring_model();
  endtask

  // The next queued word is sampled at the given edge after the coming reset ends
  function automatic void hold_bus(int edge_number);
    bus_hold = edge_number;
    bus_hold_reset = 0;
  endfunction

  function automatic void hold_ring(int edge_number);
    ring_hold = edge_number;
    ring_hold_reset = 0;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // ==========================================================================
  // Probes
  // ==========================================================================

  function automatic ppe_response begin_probe(int c, int size, int fate, string name);
    ppe_response response;
    response = null;
    channel_size[c] = size;
    if (fate == ACCEPT) begin
      response = new(c, config_m[c], config_seed[c], config_threshold[c]);
      response.size = size;
      response.sequence_number = sequence_next[c];
      response.name = name;
    end
    if (fate != UNSEEN)
      sequence_next[c]++;
    if (fate == DROP)
      drops[c]++;
    return response;
  endfunction

  // Queues one probe symbol; the pattern follows the given seed
  function automatic void queue_probe_symbol(int c, ppe_stimulus stimulus, int symbol, bit start, int seed,
                                             ppe_response response, bit mark);
    bus_word_t word;
    int i;
    int q;
    int touched;
    int last_probe;
    int size;
    size = stimulus.size;
    last_probe = -1;
    for (int k = 0; k < size; k++)
      if (stimulus.probe[k])
        last_probe = k;
    for (int k = 0; k < size; k++) begin
      if (stimulus.sparse && !stimulus.probe[k] && k != 0 && k != size - 1)
        continue;
      if (stimulus.probe[k]) begin
        stimulus.sample(symbol, k, pattern(seed, k), i, q);
        if (response != null)
          response.add(k, i, q);
      end else begin
        i = $urandom_range(65535, 0);
        q = $urandom_range(65535, 0);
      end
      word.mark = mark && (k == last_probe);
      word.valid = 1;
      word.data = {stimulus.probe[k], k == size - 1, start && k == 0, c[2:0], k[11:0], q[15:0], i[15:0]};
      bus_queue.push_back(word);
    end
    if (response != null) begin
      touched = 0;
      for (int w = 0; w < size / 2; w++)
        if (stimulus.probe[2 * w] || stimulus.probe[2 * w + 1])
          touched++;
      response.end_symbol(touched);
    end
  endfunction

  function automatic void end_probe(ppe_response response);
    if (response == null)
      return;
    response.finalize();
    expected[response.channel].push_back(response);
    records[response.channel].push_back(response);
    bank_expected_reads += response.bank_reads();
    bank_expected_writes += response.bank_writes();
    completed[response.channel]++;
    pending[response.channel]++;
    responses_total++;
  endfunction

  // Whole probe of M symbols, with data symbols of the same channel between them
  function automatic ppe_response send_probe(int c, ppe_stimulus stimulus, int fate, int data_between, string name);
    ppe_response response;
    int m;
    int seed;
    m = config_m[c];
    seed = config_seed[c];
    response = begin_probe(c, stimulus.size, fate, name);
    for (int j = 0; j < m; j++) begin
      queue_probe_symbol(c, stimulus, j, j == 0, seed, response, j == m - 1);
      if (j < m - 1)
        for (int d = 0; d < data_between; d++)
          queue_data_symbol(c);
    end
    end_probe(response);
    return response;
  endfunction

  task automatic wait_bus_empty();
    while (bus_queue.size() > 0)
      @(negedge core_clk);
    wait_core(2);
  endtask

  function automatic bit tile_idle(int c);
    return pending[c] == 0 && core_cycle - done_cycle[c] > 64;
  endfunction

  // Waits for every expected record and response, at most 100,000 cycles after the bus is empty
  task automatic wait_responses(string where);
    bit pending;
    int cycles;
    pending = 1;
    cycles = 0;
    while (pending) begin
      @(negedge core_clk);
      if (bus_queue.size() == 0)
        cycles++;
      pending = axis_busy;
      for (int c = 0; c < 8; c++)
        if (expected[c].size() > 0 || records[c].size() > 0)
          pending = 1;
      if (pending && cycles > 100000) begin
        for (int c = 0; c < 8; c++)
          if (expected[c].size() > 0 || records[c].size() > 0)
            fail($sformatf("%s: channel %0d still awaits %0d ranging records and %0d responses (%s)", where, c,
                           records[c].size(), expected[c].size(),
                           expected[c].size() > 0 ? expected[c][0].name : records[c][0].name));
        for (int c = 0; c < 8; c++) begin
          expected[c].delete();
          records[c].delete();
        end
        pending = 0;
      end
    end
    wait_core(80);
  endtask

  function automatic ppe_stimulus channel_stimulus(int size);
    ppe_stimulus stimulus;
    stimulus = new(size);
    stimulus.randomize_channel(4000.0, 12000.0);
    stimulus.noise = stimulus.amplitude / 60.0;
    // Their rotated responses and coefficients are negative
    for (int j = 0; j < 2; j++)
      stimulus.inverted[$urandom_range(size - 1, 0)] = 1;
    return stimulus;
  endfunction

  // ==========================================================================
  // Background ring traffic
  // ==========================================================================

  bit poller_on = 0;

  task automatic ring_poller();
    int value;
    int node;
    node = 0;
    while (poller_on) begin
      ring_read(node, REG_ID, value);
      if (value != (node == 0 ? 16'h5050 : 16'h5054))
        fail($sformatf("node %0d ID reads %04h", node, value));
      ring_read(node, node == 0 ? REG_TILE_ENABLE : REG_STATUS, value);
      node = (node + 1) % 9;
      settle_ring(4);
    end
  endtask

  // ==========================================================================
  // Channel rates
  // ==========================================================================

  // Every channel samples at 102.4 MHz, so a symbol of N subcarriers is ready
  // every 10 N core cycles. The schedule puts ready symbols on the bus whole,
  // in order of readiness, and the monitor holds each channel to its rate.
  localparam longint SLOT_CYCLES = 512;
  localparam longint WINDOW_CYCLES = 40960;

  longint rate_phase [8];
  longint rate_period [8];
  longint rate_symbols [8];
  bit rate_check_on = 0;

  // Each symbol must begin within one period of its ready cycle
  function automatic void check_rate(bus_word_t word);
    int c;
    longint ready;
    longint start;
    if (!rate_check_on || !word.valid || word.data[43:32] != 0)
      return;
    c = word.data[46:44];
    ready = rate_phase[c] + rate_symbols[c] * rate_period[c];
    start = core_cycle + 1;
    if (start < ready || start >= ready + rate_period[c])
      fail($sformatf("channel %0d: symbol %0d began at cycle %0d, ready at %0d with a period of %0d cycles", c,
                     rate_symbols[c], start, ready, rate_period[c]));
    rate_symbols[c]++;
  endfunction

  function automatic longint least_multiple(longint a, longint b);
    longint x;
    longint y;
    longint t;
    x = a;
    y = b;
    while (y != 0) begin
      t = x % y;
      x = y;
      y = t;
    end
    return a / x * b;
  endfunction

  function automatic longint bus_frame();
    longint frame;
    frame = 1;
    for (int c = 0; c < 8; c++)
      frame = least_multiple(frame, rate_period[c]);
    return frame;
  endfunction

  // First ready cycles, packed in 512-cycle slots so that no two channels' symbols are ready at once
  function automatic void pack_phases(longint start);
    longint frame;
    longint slots;
    bit taken [];
    bit free;
    bit placed;
    frame = bus_frame();
    slots = frame / SLOT_CYCLES;
    taken = new[slots];
    for (int c = 0; c < 8; c++) begin
      placed = 0;
      for (longint s = 0; s < rate_period[c] / SLOT_CYCLES && !placed; s++) begin
        free = 1;
        for (longint k = 0; k < frame / rate_period[c]; k++)
          for (longint j = 0; j < channel_size[c] / SLOT_CYCLES; j++)
            if (taken[(s + k * rate_period[c] / SLOT_CYCLES + j) % slots])
              free = 0;
        if (free) begin
          for (longint k = 0; k < frame / rate_period[c]; k++)
            for (longint j = 0; j < channel_size[c] / SLOT_CYCLES; j++)
              taken[(s + k * rate_period[c] / SLOT_CYCLES + j) % slots] = 1;
          rate_phase[c] = start + s * SLOT_CYCLES;
          placed = 1;
        end
      end
      if (!placed)
        fail($sformatf("channel %0d finds no free phase on the bus", c));
    end
  endfunction

  // Channel sizes from +channels=4096, 2048 or mixed (channels 1 and 4 at 4,096), and probe length from
  // +probe_m (else 2 on channels 0, 3 and 6 and 1 on the others)
  task automatic setup_channels(bit configure);
    string sizes;
    int m;
    if (!$value$plusargs("channels=%s", sizes))
      sizes = "mixed";
    if (!$value$plusargs("probe_m=%d", m))
      m = 0;
    if (m < 0 || m > 16)
      fail($sformatf("probe_m %0d lies outside 1 to 16", m));
    for (int c = 0; c < 8; c++) begin
      case (sizes)
        "4096":  channel_size[c] = 4096;
        "2048":  channel_size[c] = 2048;
        "mixed": channel_size[c] = (c == 1 || c == 4) ? 4096 : 2048;
        default: fail($sformatf("no channel configuration %s", sizes));
      endcase
      rate_period[c] = 10 * channel_size[c];
    end
    if (configure)
      for (int c = 0; c < 8; c++)
        configure_tile(c, (m > 0) ? m : ((c % 3 == 0) ? 2 : 1), $urandom_range(4095, 1), 64);
    $display("channels %s, probe length %s", sizes, (m > 0) ? $sformatf("%0d", m) : "2 or 1");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Every channel sends a symbol in each of its periods. A busy channel starts a probe on its next symbol once
  // its tile is idle, so its rounds repeat exactly. The window begins at the latest first probe start of the
  // busy channels and spans a whole number of every busy channel's rounds, at least 40,960 cycles, so that each
  // tile's activity over it is that of whole rounds; with no busy channel it begins once every channel sends and
  // spans whole bus frames. Each busy channel then finishes the round that it is in. +rate_fault halves
  // channel 0's period, which the rate monitor must refuse.
  task automatic run_schedule(bit busy [8], string prefix, output longint first_cycle, output longint last_cycle);
    longint next_ready [8];
    longint step [8];
    longint starts [8][$];
    longint start_beats [8][$];
    longint sent_ready [$];
    int sent_words [$];
    int sent_probe_words [$];
    longint round [8];
    int symbol [8];
    ppe_response current [8];
    ppe_stimulus stimulus [8];
    longint frame;
    longint probe_words;
    longint bus_words;
    longint beats;
    int words;
    int leader;
    bit any_busy;
    bit known;
    bit stopping;
    bit done;
    int pick;
    int probes;
    int data_symbols;
    int probe_symbols;
    pack_phases(core_cycle + 16);
    any_busy = 0;
    for (int c = 0; c < 8; c++) begin
      next_ready[c] = rate_phase[c];
      step[c] = ($test$plusargs("rate_fault") && c == 0) ? rate_period[c] / 2 : rate_period[c];
      symbol[c] = -1;
      round[c] = 0;
      rate_symbols[c] = 0;
      any_busy |= busy[c];
    end
    rate_check_on = 1;
    data_symbols = 0;
    probe_symbols = 0;
    frame = bus_frame();
    first_cycle = 0;
    for (int c = 0; c < 8; c++)
      if (rate_phase[c] > first_cycle)
        first_cycle = rate_phase[c];
    last_cycle = first_cycle + ((WINDOW_CYCLES + frame - 1) / frame) * frame;
    known = !any_busy;
    stopping = 0;
    done = 0;
    while (!done) begin
      @(negedge core_clk);
      for (int c = 0; c < 8; c++)
        if (next_ready[c] + rate_period[c] <= core_cycle) begin
          fail($sformatf("channel %0d fell a period behind its symbol ready at cycle %0d", c, next_ready[c]));
          done = 1;
        end
      if (core_cycle > rate_phase[0] + 2000000) begin
        fail("schedule: the window did not close within 2,000,000 cycles");
        done = 1;
      end

      // Window from the first two rounds of each busy channel
      if (!known) begin
        known = 1;
        for (int c = 0; c < 8; c++)
          if (busy[c] && starts[c].size() < 2)
            known = 0;
        if (known) begin
          frame = 1;
          first_cycle = 0;
          for (int c = 0; c < 8; c++)
            if (busy[c]) begin
              round[c] = starts[c][1] - starts[c][0];
              frame = least_multiple(frame, round[c]);
              if (starts[c][0] > first_cycle)
                first_cycle = starts[c][0];
            end
          last_cycle = first_cycle + ((WINDOW_CYCLES + frame - 1) / frame) * frame;
        end
      end
      if (known && !stopping && core_cycle >= last_cycle) begin
        stopping = 1;
        for (int c = 0; c < 8; c++)
          if (busy[c] && starts[c][$] < last_cycle)
            stopping = 0;
      end
      if (stopping) begin
        done = 1;
        for (int c = 0; c < 8; c++)
          if (symbol[c] >= 0)
            done = 0;
      end
      if (done || bus_queue.size() != 0)
        continue;

      // Earliest ready symbol
      pick = -1;
      for (int c = 0; c < 8; c++)
        if (next_ready[c] <= core_cycle && (pick < 0 || next_ready[c] < next_ready[pick]))
          pick = c;
      if (pick < 0)
        continue;
      if (symbol[pick] < 0 && busy[pick] && !stopping && tile_idle(pick)) begin
        stimulus[pick] = channel_stimulus(channel_size[pick]);
        if (pick % 3 == 1)
          stimulus[pick].exclude(0, 40 + pick);
        current[pick] = begin_probe(pick, channel_size[pick], ACCEPT, $sformatf("round %0d", starts[pick].size()));
        starts[pick].push_back(next_ready[pick]);
        start_beats[pick].push_back(beats_total);
        symbol[pick] = 0;
      end
      if (symbol[pick] >= 0) begin
        queue_probe_symbol(pick, stimulus[pick], symbol[pick], symbol[pick] == 0, config_seed[pick], current[pick],
                           symbol[pick] == config_m[pick] - 1);
        probe_symbols++;
        words = 0;
        for (int k = 0; k < channel_size[pick]; k++)
          words += stimulus[pick].probe[k];
        symbol[pick]++;
        if (symbol[pick] == config_m[pick]) begin
          end_probe(current[pick]);
          symbol[pick] = -1;
        end
      end else begin
        queue_data_symbol(pick);
        data_symbols++;
        words = 0;
      end
      sent_ready.push_back(next_ready[pick]);
      sent_words.push_back(channel_size[pick]);
      sent_probe_words.push_back(words);
      next_ready[pick] += step[pick];
    end
    wait_bus_empty();
    rate_check_on = 0;
    wait_responses("schedule");

    // Words and beats in the window, beats between the probe starts that bound it
    bus_words = 0;
    probe_words = 0;
    for (int i = 0; i < sent_ready.size(); i++)
      if (sent_ready[i] >= first_cycle && sent_ready[i] < last_cycle) begin
        bus_words += sent_words[i];
        probe_words += sent_probe_words[i];
      end
    beats = 0;
    leader = -1;
    for (int c = 0; c < 8; c++)
      if (busy[c] && starts[c][0] == first_cycle && leader < 0)
        leader = c;
    if (leader >= 0)
      for (int r = 0; r < starts[leader].size(); r++)
        if (starts[leader][r] == last_cycle)
          beats = start_beats[leader][r] - start_beats[leader][0];

    // Rounds must repeat exactly from the window's start to the first start after it
    for (int c = 0; c < 8; c++)
      if (busy[c]) begin
        probes = 0;
        for (int r = 0; r + 1 < starts[c].size() && starts[c][r] < last_cycle; r++) begin
          if (starts[c][r + 1] - starts[c][r] != round[c])
            fail($sformatf("channel %0d: round %0d lasts %0d cycles, round 0 %0d", c, r,
                           starts[c][r + 1] - starts[c][r], round[c]));
          if (starts[c][r] >= first_cycle)
            probes++;
        end
        $display("schedule: channel %0d started %0d probes, %0d in the window, one every %0d cycles", c,
                 starts[c].size(), probes, round[c]);
        $display("FIGURE %s_round_cycles_ch%0d %0d", prefix, c, round[c]);
        $display("FIGURE %s_rounds_ch%0d %0d", prefix, c, (last_cycle - first_cycle) / round[c]);
      end
    $display("schedule: %0d data symbols and %0d probe symbols, bus frame %0d cycles", data_symbols,
             probe_symbols, frame);
    $display("FIGURE %s_start_ns %0d", prefix, longint'(real'(first_cycle) * core_period));
    $display("FIGURE %s_end_ns %0d", prefix, longint'(real'(last_cycle) * core_period));
    $display("FIGURE %s_window_cycles %0d", prefix, last_cycle - first_cycle);
    $display("FIGURE %s_bus_subcarriers_per_kcycle %0d", prefix, bus_words * 1000 / (last_cycle - first_cycle));
    $display("FIGURE %s_probe_subcarriers_per_kcycle %0d", prefix, probe_words * 1000 / (last_cycle - first_cycle));
    $display("FIGURE %s_beats_per_kcycle %0d", prefix, beats * 1000 / (last_cycle - first_cycle));
  endtask

  // Full load: every channel busy
  task automatic test_workload();
    bit busy [8];
    longint first_cycle;
    longint last_cycle;
    int responses;
    power_on();
    setup_channels(1);
    for (int c = 0; c < 8; c++)
      busy[c] = 1;
    poller_on = 1;
    fork
      ring_poller();
    join_none
    run_schedule(busy, "workload", first_cycle, last_cycle);
    poller_on = 0;
    responses = 0;
    for (int c = 0; c < 8; c++) begin
      responses += done_count[c];
      if (done_count[c] < 2)
        fail($sformatf("workload: channel %0d finished %0d responses, expected at least 2", c, done_count[c]));
    end
    $display("FIGURE cycles %0d", last_cycle - first_cycle);
    $display("FIGURE workload_responses %0d", responses);
    check_banks("workload");
    settle_ring(20);
    check_counters("workload");
  endtask

  // No probe: every channel sends data symbols at its rate
  task automatic test_idle();
    bit busy [8];
    longint first_cycle;
    longint last_cycle;
    power_on();
    setup_channels(0);
    for (int c = 0; c < 8; c++)
      busy[c] = 0;
    poller_on = 1;
    fork
      ring_poller();
    join_none
    run_schedule(busy, "idle", first_cycle, last_cycle);
    poller_on = 0;
    settle_ring(30);
    if (beats_total != 0 || records_total != 0)
      fail($sformatf("idle: %0d beats and %0d ranging records left the block", beats_total, records_total));
    check_banks("idle");
    check_counters("idle");
  endtask

  // Channels 1 and 4 busy, the other six sending data symbols
  task automatic test_two_channels();
    bit busy [8];
    longint first_cycle;
    longint last_cycle;
    power_on();
    setup_channels(1);
    for (int c = 0; c < 8; c++)
      busy[c] = (c == 1 || c == 4);
    poller_on = 1;
    fork
      ring_poller();
    join_none
    run_schedule(busy, "two_channel", first_cycle, last_cycle);
    poller_on = 0;
    $display("FIGURE two_channel_cycles %0d", last_cycle - first_cycle);
    check_banks("two channels");
    settle_ring(20);
    check_counters("two channels");
  endtask

  // Channel 3 gives the figure. Every tile then takes its turn, each probe late enough that no two outputs meet.
  task automatic test_turnaround();
    ppe_stimulus stimulus;
    ppe_response response;
    bus_word_t gap;
    longint figure;
    int order [8] = '{3, 0, 1, 2, 4, 5, 6, 7};
    power_on();
    for (int c = 0; c < 8; c++)
      configure_tile(c, 1, 1234 + 97 * c, 64);
    gap.mark = 0;
    gap.valid = 0;
    gap.data = '0;
    for (int i = 0; i < 8; i++) begin
      stimulus = new(4096);
      stimulus.amplitude = 9000.0 - 500.0 * i;
      stimulus.delay = 6.5 - i;
      stimulus.phase = 0.3 + 0.1 * i;
      stimulus.noise = 150.0;
      response = send_probe(order[i], stimulus, ACCEPT, 0, "full band 4096");
      repeat (200)
        bus_queue.push_back(gap);
    end
    wait_responses("turnaround");
    figure = done_cycle[3] - mark_cycle[3];
    $display("FIGURE finalize_cycles %0d", figure);
    for (int c = 0; c < 8; c++) begin
      figure = done_cycle[c] - mark_cycle[c];
      if (figure >= 12800)
        fail($sformatf("channel %0d: turnaround of %0d cycles, limit 12,800", c, figure));
    end
    check_banks("turnaround");
    check_counters("turnaround");
  endtask

  task automatic test_exclusions();
    ppe_stimulus stimulus [8];
    ppe_response response;
    ppe_response noisy;
    ppe_stimulus later;
    ppe_stimulus faint;
    ppe_stimulus cancelled;
    real predicted;
    real mean;
    int count;
    power_on();
    configure_tile(0, 2, 1001, 64);
    configure_tile(1, 1, 2002, 64);
    configure_tile(2, 2, 3003, 64, 12);
    configure_tile(3, 1, 4004, 64);
    configure_tile(4, 1, 505, 64);
    configure_tile(5, 16, 606, 64);
    configure_tile(6, 4, 707, 32);
    configure_tile(7, 2, 808, 64);

    // Band edges and an interior band, across which the phase turns about once
    stimulus[0] = new(2048);
    stimulus[0].amplitude = 7000.0;
    stimulus[0].delay = 17.3;
    stimulus[0].noise = 100.0;
    stimulus[0].exclude(0, 99);
    stimulus[0].exclude(700, 819);
    stimulus[0].exclude(1948, 2047);
    response = send_probe(0, stimulus[0], ACCEPT, 1, "band edges and interior band");

    // Full band, followed later by an excluded band on the same channel
    stimulus[1] = new(2048);
    stimulus[1].amplitude = 11000.0;
    stimulus[1].delay = -9.0;
    stimulus[1].noise = 200.0;
    response = send_probe(1, stimulus[1], ACCEPT, 0, "full band before an excluded band");

    // Zero and near-zero slots among full-scale ones
    stimulus[2] = new(2048);
    stimulus[2].amplitude = 30000.0;
    stimulus[2].delay = 2.0;
    stimulus[2].noise = 50.0;
    for (int k = 100; k < 200; k++) begin
      stimulus[2].force_slot(k, 16000, 0, 0);
      stimulus[2].alternate[k] = 1;
    end
    stimulus[2].force_slot(500, 1, 0, 0);
    for (int j = 1; j <= 40; j++)
      stimulus[2].force_slot(600 + j, 6 * j, 2 * j, 0);
    response = send_probe(2, stimulus[2], ACCEPT, 0, "zero and near-zero slots");

    // One included slot
    stimulus[3] = new(2048);
    stimulus[3].sparse = 1;
    stimulus[3].only(10, 20);
    for (int k = 10; k <= 20; k++)
      stimulus[3].force_slot(k, 0, 0, 1);
    stimulus[3].force_slot(15, 5000, 3000, 0);
    response = send_probe(3, stimulus[3], ACCEPT, 0, "one included slot");

    // No included slot
    stimulus[4] = new(2048);
    stimulus[4].sparse = 1;
    stimulus[4].only(300, 330);
    for (int k = 300; k <= 330; k++)
      stimulus[4].force_slot(k, 0, 0, 1);
    response = send_probe(4, stimulus[4], ACCEPT, 0, "no included slot");

    // M = 16 at full scale, with -32,768 under every -1 pattern bit
    stimulus[5] = new(2048);
    stimulus[5].sparse = 1;
    stimulus[5].only(1000, 1199);
    for (int k = 1000; k < 1200; k++) begin
      if (pattern(606, k))
        stimulus[5].force_slot(k, -32768, -32768, 1);
      else
        stimulus[5].force_slot(k, 32767, (k % 7 == 0) ? -32768 : 32767, 1);
    end
    response = send_probe(5, stimulus[5], ACCEPT, 0, "M = 16 at full scale");

    // Known noise
    stimulus[6] = new(2048);
    stimulus[6].amplitude = 8000.0;
    stimulus[6].delay = 3.0;
    stimulus[6].noise = 800.0;
    noisy = send_probe(6, stimulus[6], ACCEPT, 0, "known noise");
    predicted = 2.0 * 800.0 * 800.0 * 3.0 / (4.0 * 8000.0 * 8000.0 + 2.0 * 800.0 * 800.0) * 16384.0;
    mean = 0.0;
    count = 0;
    for (int k = 0; k < 2048; k++)
      if (noisy.beats[k][63:48] != 65535) begin
        mean += real'(noisy.beats[k][63:48]);
        count++;
      end
    mean = mean / real'(count);
    $display("known noise: mean noise ratio %0.1f over %0d slots, predicted %0.1f", mean, count, predicted);
    if (mean < 0.75 * predicted || mean > 1.25 * predicted)
      fail($sformatf("reference noise ratio %0.1f is far from the injected %0.1f", mean, predicted));

    // A later symbol whose index 0 is a lone probe subcarrier, before a band that starts at an odd index
    begin
      ppe_stimulus first;
      ppe_stimulus lone;
      first = channel_stimulus(4096);
      first.sparse = 1;
      first.only(1900, 2040);
      lone = channel_stimulus(4096);
      lone.sparse = 1;
      lone.only(3565, 3600);
      lone.probe[0] = 1;
      response = begin_probe(7, 4096, ACCEPT, "lone index 0 in a later symbol");
      queue_probe_symbol(7, first, 0, 1, 808, response, 0);
      queue_probe_symbol(7, lone, 1, 0, 808, response, 1);
      end_probe(response);
    end

    // A weak response, whose coefficient energy reaches bit 47 of its sum
    while (!tile_idle(3))
      @(negedge core_clk);
    faint = new(2048);
    faint.amplitude = 1400.0;
    faint.delay = -5.0;
    faint.phase = 0.6;
    faint.noise = 20.0;
    response = send_probe(3, faint, ACCEPT, 0, "weak response");
    if (response.coefficient_energy < (wide_t'(1) <<< 47))
      fail($sformatf("weak response: coefficient energy %0d stays below 2^47", response.coefficient_energy));

    // Zero sums with power at a threshold of zero, where only E != 0 excludes them
    while (!tile_idle(5))
      @(negedge core_clk);
    configure_tile(5, 2, 909, 0);
    cancelled = new(2048);
    cancelled.amplitude = 6000.0;
    cancelled.delay = 1.5;
    cancelled.noise = 60.0;
    for (int k = 300; k < 310; k++) begin
      cancelled.force_slot(k, 12000, -5000, 0);
      cancelled.alternate[k] = 1;
    end
    response = send_probe(5, cancelled, ACCEPT, 0, "zero sums at theta 0");

    // The excluded band must read zero, not the previous response
    while (!tile_idle(1))
      @(negedge core_clk);
    later = new(2048);
    later.amplitude = 5000.0;
    later.delay = 4.0;
    later.noise = 100.0;
    later.exclude(1000, 1099);
    later.exclude(0, 20);
    response = send_probe(1, later, ACCEPT, 0, "excluded band after a full band");

    wait_responses("exclusions");
    check_banks("exclusions");
    check_counters("exclusions");
  endtask

  // Eight tiles finishing together under random backpressure
  task automatic test_backpressure();
    bus_word_t words [8][$];
    bus_word_t saved [$];
    ppe_stimulus stimulus;
    ppe_response response;
    int order [8] = '{6, 7, 0, 1, 2, 3, 4, 5};
    int expect_order [8] = '{5, 6, 7, 0, 1, 2, 3, 4};
    int first_grant;
    bit left;
    power_on();
    for (int c = 0; c < 8; c++)
      configure_tile(c, 1, 100 + 37 * c, 64);
    ready_mode = 1;
    ready_percent = 70;

    // Each channel's symbol is built apart, then merged word by word
    saved = bus_queue;
    bus_queue.delete();
    for (int c = 0; c < 8; c++) begin
      stimulus = channel_stimulus(2048);
      stimulus.sparse = 1;
      stimulus.only(400 + 8 * c, 700 + 8 * c);
      response = send_probe(c, stimulus, ACCEPT, 0, "finishing together");
      words[c] = bus_queue;
      bus_queue.delete();
    end
    bus_queue = saved;
    for (int i = 0; i < 40; i++)
      bus_queue.push_back(words[5].pop_front());
    left = 1;
    while (left) begin
      left = 0;
      for (int i = 0; i < 8; i++)
        if (words[order[i]].size() > 0) begin
          bus_queue.push_back(words[order[i]].pop_front());
          left = 1;
        end
    end
    first_grant = grants.size();
    wait_responses("backpressure");
    if (grants.size() != first_grant + 8) begin
      fail($sformatf("backpressure: %0d responses, expected 8", grants.size() - first_grant));
    end else begin
      for (int i = 0; i < 8; i++)
        if (grants[first_grant + i] != expect_order[i])
          fail($sformatf("backpressure: response %0d is from channel %0d, round-robin gives %0d", i,
                         grants[first_grant + i], expect_order[i]));
    end
    ready_mode = 0;
    check_banks("backpressure");
    check_counters("backpressure");
  endtask

  // Register ring: every node, all fields, writes during a response
  task automatic test_ring();
    int value;
    int tag;
    int tags [$];
    ppe_stimulus stimulus;
    ppe_response response;
    power_on();

    // Reset values
    expect_register(TOP_NODE, REG_ID, 16'h5050, "top ID");
    expect_register(TOP_NODE, REG_TILE_ENABLE, 16'h00FF, "TILE_ENABLE reset value");
    expect_register(TOP_NODE, REG_RESPONSES, 0, "RESPONSES reset value");
    expect_revision("REVISION");
    for (int c = 0; c < 8; c++) begin
      expect_register(c + 1, REG_ID, 16'h5054, "tile ID");
      expect_register(c + 1, REG_PROBE_CONFIG, 3, "PROBE_CONFIG reset value");
      expect_register(c + 1, REG_SEED, 16'h0BFF, "SEED reset value");
      expect_register(c + 1, REG_THRESHOLD, 16'h0840, "THRESHOLD reset value");
    end
    check_counters("after reset");

    // Unmapped addresses, nodes beyond the chain, idle words inside frames
    for (int node = 0; node < 16; node++) begin
      tag = ring_frame(0, node, 8'h08 + node, 16'hA5A5, node % 3);
      ring_wait(tag);
      if (node <= 8 && ring_value[tag] != 0)
        fail($sformatf("node %0d unmapped address reads %04h", node, ring_value[tag]));
      if (node > 8 && ring_value.exists(tag))
        fail($sformatf("a read to node field %0d was answered", node));
      tag = ring_frame(1, node, 8'hF0, 16'h1234, 0);
    end
    expect_register(2, 8'hFF, 0, "address FF");
    expect_register(2, 8'hF0, 0, "written unmapped address");

    // Unused bits and read-only registers
    ring_write(5, REG_PROBE_CONFIG, 16'hFFFF);
    ring_write(5, REG_SEED, 16'hFFFF);
    ring_write(5, REG_THRESHOLD, 16'hFFFF);
    ring_write(5, REG_ID, 16'h0000);
    ring_write(5, REG_STATUS, 16'h0007);
    ring_write(5, REG_DROP_COUNT, 16'h0011);
    ring_write(5, REG_RESPONSE_COUNT, 16'h0022);
    ring_write(5, REG_SEQUENCE, 16'h0033);
    ring_write(TOP_NODE, REG_ID, 16'h0000);
    ring_write(TOP_NODE, REG_RESPONSES, 16'h0044);
    ring_write(TOP_NODE, REG_REVISION, 16'hFEFC);
    expect_register(5, REG_PROBE_CONFIG, 16'h000F, "PROBE_CONFIG unused bits");
    expect_register(5, REG_SEED, 16'h0FFF, "SEED unused bits");
    expect_register(5, REG_THRESHOLD, 16'h0FFF, "THRESHOLD unused bits");
    expect_register(5, REG_ID, 16'h5054, "tile ID after a write");
    expect_register(TOP_NODE, REG_ID, 16'h5050, "top ID after a write");
    expect_revision("REVISION after a write");
    settle_ring(12);
    check_counters("after writes to read-only registers");
    ring_write(TOP_NODE, REG_TILE_ENABLE, 16'hFF5A);
    expect_register(TOP_NODE, REG_TILE_ENABLE, 16'h005A, "TILE_ENABLE unused bits");

    // Reserved header bits make any address unmapped
    for (int bits = 1; bits < 8; bits++) begin
      tag = ring_frame(0, bits % 3 == 0 ? TOP_NODE : 3, REG_ID, 16'h5A5A, 0, bits[2:0]);
      ring_wait(tag);
      if (ring_value[tag] != 0)
        fail($sformatf("a read with header bits 10:8 of %0d returns %04h", bits, ring_value[tag]));
      void'(ring_frame(1, 3, REG_SEED, 16'h0123, 0, bits[2:0]));
    end
    expect_register(3, REG_SEED, 16'h0BFF, "SEED after writes with reserved header bits");

    // Back-to-back frames to every tile
    for (int c = 0; c < 8; c++)
      void'(ring_frame(1, c + 1, REG_SEED, 16'h0100 + c, 0));
    for (int c = 0; c < 8; c++)
      tags.push_back(ring_frame(0, c + 1, REG_SEED, 0, 0));
    ring_wait(tags[7]);
    for (int c = 0; c < 8; c++)
      if (ring_value[tags[c]] != 16'h0100 + c)
        fail($sformatf("tile %0d SEED reads %04h after back-to-back writes", c, ring_value[tags[c]]));

    // Disabled, idle tile: configuration written while disabled, then used
    enable_tiles(8'hBF);
    configure_tile(6, 1, 2500, 48);
    stimulus = channel_stimulus(2048);
    response = send_probe(6, stimulus, UNSEEN, 0, "disabled");
    wait_bus_empty();
    wait_core(3000);
    enable_tiles(8'hFF);
    stimulus = channel_stimulus(2048);
    response = send_probe(6, stimulus, ACCEPT, 0, "configured while disabled");
    wait_responses("disabled tile");

    // Busy tile: writes during accumulation affect only the next response
    configure_tile(2, 2, 3333, 64);
    stimulus = channel_stimulus(2048);
    response = begin_probe(2, 2048, ACCEPT, "written during accumulation");
    queue_probe_symbol(2, stimulus, 0, 1, 3333, response, 0);
    wait_bus_empty();
    expect_register(3, REG_STATUS, STATE_ACCUMULATE, "STATUS in ACCUMULATE");
    tag = ring_frame(1, 3, REG_PROBE_CONFIG, 0, 0);
    tag = ring_frame(1, 3, REG_SEED, 777, 0);
    tag = ring_frame(1, 3, REG_THRESHOLD, 100, 1);
    ring_wait(tag);
    settle_ring(12);
    queue_probe_symbol(2, stimulus, 1, 0, 3333, response, 1);
    ready_mode = 2;
    end_probe(response);
    wait_bus_empty();
    wait_core(500);
    expect_register(3, REG_STATUS, STATE_FIT, "STATUS in FIT");
    while (records[2].size() > 0)
      @(negedge core_clk);
    wait_core(500);
    expect_register(3, REG_STATUS, STATE_EQUALIZE, "STATUS in EQUALIZE");
    wait_core(6000);
    expect_register(3, REG_STATUS, STATE_OUTPUT, "STATUS in OUTPUT with the stream stalled");
    ready_mode = 0;
    wait_responses("busy tile");
    config_m[2] = 1;
    config_seed[2] = 777;
    config_threshold[2] = 100;
    expect_register(3, REG_PROBE_CONFIG, 0, "PROBE_CONFIG after writes");
    stimulus = channel_stimulus(2048);
    response = send_probe(2, stimulus, ACCEPT, 0, "after writes during a response");
    wait_responses("next response");
    check_banks("ring");
    settle_ring(12);
    check_counters("ring");
  endtask

  // Probes dropped during finalize and accumulation, and a tile enabled in mid-probe
  task automatic test_drop();
    ppe_stimulus stimulus;
    ppe_stimulus repeated;
    ppe_response response;
    ppe_response dropped;
    power_on();
    configure_tile(3, 1, 1500, 64);
    configure_tile(4, 2, 1600, 64);

    // Probe B starts during the FIT pass of probe A; its second symbol comes after A
    stimulus = channel_stimulus(2048);
    response = send_probe(3, stimulus, ACCEPT, 0, "before a drop");
    wait_bus_empty();
    wait_core(300);
    stimulus = channel_stimulus(2048);
    stimulus.sparse = 1;
    stimulus.only(100, 400);
    dropped = begin_probe(3, 2048, DROP, "dropped");
    queue_probe_symbol(3, stimulus, 0, 1, 1500, null, 0);
    wait_responses("drop during finalize");
    queue_probe_symbol(3, stimulus, 1, 0, 1500, null, 0);
    wait_bus_empty();
    wait_core(3000);
    stimulus = channel_stimulus(2048);
    response = send_probe(3, stimulus, ACCEPT, 0, "after a drop");
    wait_responses("realigned");

    // A start on a symbol without probe subcarriers is not forwarded, so its probe is ignored
    stimulus = channel_stimulus(2048);
    stimulus.sparse = 1;
    stimulus.only(1, 0);
    repeated = channel_stimulus(2048);
    queue_probe_symbol(3, stimulus, 0, 1, 1500, null, 0);
    queue_probe_symbol(3, repeated, 0, 0, 1500, null, 0);
    wait_bus_empty();
    wait_core(3000);

    // A start during ACCUMULATE: counted, and the response goes on
    stimulus = channel_stimulus(2048);
    stimulus.noise = 0.0;
    response = begin_probe(4, 2048, ACCEPT, "start during accumulation");
    queue_probe_symbol(4, stimulus, 0, 1, 1600, response, 0);
    queue_data_symbol(4);
    sequence_next[4]++;
    drops[4]++;
    queue_probe_symbol(4, stimulus, 1, 1, 1600, response, 1);
    queue_probe_symbol(4, stimulus, 1, 0, 1600, null, 0);
    end_probe(response);
    wait_responses("start during accumulation");

    // Enabled in mid-probe: the rest of that probe is ignored
    enable_tiles(8'hBF);
    configure_tile(6, 2, 1700, 64);
    stimulus = channel_stimulus(2048);
    response = send_probe(6, stimulus, UNSEEN, 0, "enabled in mid-probe");
    wait_core(300);
    enable_tiles(8'hFF);
    wait_bus_empty();
    wait_core(3000);
    stimulus = channel_stimulus(2048);
    stimulus.exclude(0, 64);
    response = send_probe(6, stimulus, ACCEPT, 1, "after enabling");
    wait_responses("enabled in mid-probe");
    check_banks("drop");
    check_counters("drop");
  endtask

  // Whole probe after an enable, band left out
  //
  // Data symbols lie between its symbols, so a response that took any symbol of an earlier probe would leave
  // before its last one.
  task automatic probe_after_enable(int c, int first_out, int last_out, string where);
    ppe_stimulus fresh;
    ppe_response response;
    int responses_before;
    int records_before;
    fresh = channel_stimulus(2048);
    fresh.exclude(first_out, last_out);
    responses_before = done_count[c];
    records_before = rng_count[c];
    response = send_probe(c, fresh, ACCEPT, 1, where);
    wait_responses(where);
    if (rng_count[c] - records_before != 1)
      fail($sformatf("%s: channel %0d left %0d ranging records, expected one, of the new probe", where, c,
                     rng_count[c] - records_before));
    else if (rng_cycle[c] < mark_cycle[c])
      fail($sformatf("%s: channel %0d ranging record left at cycle %0d, before the new probe's last symbol ended at %0d",
                     where, c, rng_cycle[c], mark_cycle[c]));
    if (done_count[c] - responses_before != 1) begin
      fail($sformatf("%s: channel %0d left %0d responses, expected one, of the new probe", where, c,
                     done_count[c] - responses_before));
    end else begin
      if (header_cycle[c] < mark_cycle[c])
        fail($sformatf("%s: channel %0d response began at cycle %0d, before the new probe's last symbol ended at %0d",
                       where, c, header_cycle[c], mark_cycle[c]));
      if (header_seen[c][15:0] != response.sequence_number)
        fail($sformatf("%s: channel %0d response carries sequence %0d, expected %0d of the new probe", where, c,
                       header_seen[c][15:0], response.sequence_number));
    end
  endtask

  // Disable in ACCUMULATE
  task automatic disable_channel(int c, string where);
    int status_tag;
    int tag;
    status_tag = ring_frame(0, c + 1, REG_STATUS, 0, 0);
    tag = ring_frame(1, TOP_NODE, REG_TILE_ENABLE, 8'hFF & ~(1 << c), 0);
    ring_wait(tag);
    settle_ring(12);
    tile_enable_mask = 8'hFF & ~(1 << c);
    tile_enabled[c] = 0;
    if (ring_value[status_tag] != STATE_ACCUMULATE)
      fail($sformatf("%s: tile %0d STATUS %0d before the disable, expected ACCUMULATE", where, c,
                     ring_value[status_tag]));
  endtask

  // Enable after the clear of 2,048 words
  task automatic enable_after_clear(int c, string where);
    enable_tiles(8'hFF);
    bank_expected_writes += 8 * 256;
    expect_register(c + 1, REG_STATUS, STATE_IDLE, $sformatf("%s: STATUS after the enable", where));
  endtask

  // Probe cut inside a symbol
  //
  // The bus holds after index cut until the disable has reached the tile, and then sends the rest of the symbol
  // to the disabled channel, so the cut falls at a known index.
  task automatic cut_probe(int c, int symbol, int cut, string where);
    ppe_stimulus abandoned;
    bus_word_t rest [$];
    int kept;
    abandoned = channel_stimulus(2048);
    sequence_next[c]++;
    for (int s = 0; s <= symbol; s++)
      queue_probe_symbol(c, abandoned, s, s == 0, config_seed[c], null, 0);
    kept = 2048 * symbol + cut + 1;
    rest = bus_queue[kept:$];
    bus_queue = bus_queue[0:kept - 1];

    // Every word touched up to the cut is read after the first symbol, but a word whose second subcarrier is
    // cut off is never written.
    bank_expected_writes += 1024 * symbol + (cut + 1) / 2;
    if (symbol > 0)
      bank_expected_reads += 1024 * (symbol - 1) + cut / 2 + 1;
    wait_bus_empty();
    disable_channel(c, where);
    bus_queue = rest;
    wait_bus_empty();
    wait_core(300);
    enable_after_clear(c, where);
  endtask

  // A tile disabled in ACCUMULATE gives its response up and clears its banks, so the first probe after the enable
  // starts a response of its own. The new probe leaves out a band, where only the clear removes the old sums.
  task automatic test_disable_accumulate();
    ppe_stimulus abandoned;
    int c;
    int symbols [$];
    int cuts [$];
    string where;
    c = 5;
    power_on();
    configure_tile(c, 3, 3071, 64);

    // Disabled 200 cycles after a whole symbol, for 5,000 cycles without a word
    abandoned = channel_stimulus(2048);
    sequence_next[c]++;
    queue_probe_symbol(c, abandoned, 0, 1, 3071, null, 0);
    bank_expected_writes += 1024;
    wait_bus_empty();
    wait_core(200);
    disable_channel(c, "disable between symbols");
    wait_core(5000);
    enable_after_clear(c, "disable between symbols");
    probe_after_enable(c, 600, 799, "disable between symbols");
    check_banks("disable between symbols");

    // Disabled inside a symbol. A cut after the first subcarrier of a bank word leaves that word pending in the
    // ingest pipeline, and only the restart at the clear keeps it out of the next probe's band.
    c = 2;
    configure_tile(c, 3, 1234, 64);
    symbols = '{0, 0, 1, 2};
    cuts = '{2, 1025, 1100, 2046};
    foreach (cuts[n]) begin
      where = $sformatf("disable after index %0d of symbol %0d", cuts[n], symbols[n]);
      cut_probe(c, symbols[n], cuts[n], where);
      probe_after_enable(c, cuts[n] > 40 ? cuts[n] - 40 : 1, cuts[n] + 40, where);
    end
    check_banks("disable in accumulate");
    settle_ring(12);
    check_counters("disable in accumulate");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic ppe_response sparse_probe(int c, int first, int last, int fate, string name);
    ppe_stimulus stimulus;
    stimulus = channel_stimulus(2048);
    stimulus.sparse = 1;
    stimulus.only(first, last);
    return send_probe(c, stimulus, fate, 0, name);
  endfunction

  // Random symbols on the bus, with gaps and random flags, under random backpressure; nothing is compared
  task automatic random_bus(int cycles);
    bus_word_t word;
    int c;
    int size;
    int first;
    for (int i = 0; i < 8; i++)
      checked[i] = 0;
    bank_defined = 0;
    ready_mode = 1;
    ready_percent = 60;
    for (int i = 0; i < 8; i++)
      channel_size[i] = $urandom_range(1, 0) ? 4096 : 2048;
    for (int t = 0; t < cycles; t++) begin
      if (bus_queue.size() < 16) begin
        c = $urandom_range(7, 0);
        size = channel_size[c];
        first = $urandom_range(size - 200, 0);
        for (int k = 0; k < size; k++) begin
          if (k != 0 && k != size - 1 && (k < first || k > first + 150))
            continue;
          word.mark = 0;
          word.valid = k == 0 || k == size - 1 || $urandom_range(7, 0) != 0;
          word.data = {$urandom_range(3, 0) != 0, k == size - 1, k == 0 && $urandom_range(1, 0) == 1, c[2:0], k[11:0],
                       16'($urandom), 16'($urandom)};
          bus_queue.push_back(word);
        end
      end
      @(negedge core_clk);
    end
  endtask

  // Random ring frames, fire and forget: reads anywhere, writes of small configurations
  bit ring_traffic_on = 0;

  task automatic random_ring();
    int c;
    while (ring_traffic_on) begin
      if (ring_queue.size() < 6) begin
        c = $urandom_range(7, 0);
        case ($urandom_range(5, 0))
          0: begin
            void'(ring_frame(1, c + 1, REG_PROBE_CONFIG, $urandom_range(1, 0), $urandom_range(2, 0)));
            config_m[c] = ring_queue[$].data[3:0] + 1;
          end
          1: begin
            void'(ring_frame(1, c + 1, REG_SEED, $urandom_range(4095, 1), 0));
            config_seed[c] = ring_queue[$].data[11:0];
          end
          default:
            void'(ring_frame(0, $urandom_range(15, 0), $urandom_range(9, 0), $urandom_range(65535, 0), $urandom_range(1, 0)));
        endcase
      end
      @(negedge ring_clk);
    end
  endtask

  task automatic stop_ring_traffic();
    ring_traffic_on = 0;
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    settle_ring(14);
  endtask

  task automatic restore_checks();
    for (int c = 0; c < 8; c++)
      checked[c] = 1;
    ready_mode = 0;
  endtask

  // Both resets with the crossings of a ring write in flight: tile c sees the write c ring cycles later than tile 7 does
  task automatic sweep_step(bit ring_kind, bit core_kind, int base, int step);
    int new_seed [8];
    int tags [8];
    ppe_response response;
    for (int c = 0; c < 8; c++)
      new_seed[c] = 16 + 512 * step + 37 * c;
    while (ring_queue.size() > 0)
      @(negedge ring_clk);
    @(negedge ring_clk);
    for (int c = 7; c >= 0; c--)
      void'(ring_frame(1, c + 1, REG_SEED, new_seed[c], 0));
    repeat (2 + base)
      @(negedge ring_clk);
    fork
      begin
        if (ring_kind) begin
          ring_rst_n = 1'b0;
          repeat (8)
            @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      end
      begin
        if (core_kind) begin
          wait_core($urandom_range(9, 0));
          core_reset(16);
        end
      end
    join
    if (ring_kind)
      reset_ring_model();
    else
      for (int c = 0; c < 8; c++)
        config_seed[c] = new_seed[c];
    while (ring_high < 6)
      @(negedge ring_clk);
    wait_core(400);
    for (int c = 0; c < 8; c++)
      tags[c] = ring_frame(0, c + 1, REG_SEED, 0, 0);
    ring_wait(tags[7]);
    for (int c = 0; c < 8; c++)
      if (ring_value[tags[c]] != config_seed[c])
        fail($sformatf("sweep %0d: tile %0d SEED reads %0d, expected %0d", step, c, ring_value[tags[c]], config_seed[c]));
    // Only M is written again, so the seed that the core side uses is the one that the reset left
    if (ring_kind) begin
      for (int c = 0; c < 8; c++) begin
        tags[c] = ring_frame(1, c + 1, REG_PROBE_CONFIG, 0, 0);
        config_m[c] = 1;
      end
      ring_wait(tags[7]);
      settle_ring(10);
    end
    for (int c = 0; c < 8; c++)
      response = sparse_probe(c, 200, 263, ACCEPT, $sformatf("sweep %0d", step));
    while (records[0].size() + records[1].size() + records[2].size() + records[3].size() + records[4].size() +
           records[5].size() + records[6].size() + records[7].size() > 0)
      @(negedge core_clk);
    core_reset(16);
    wait_core(400);
  endtask

  // Core reset release, in core_clk cycles
  localparam int FIRST_TAKEN_EDGE = 5;
  localparam int CLEAR_CYCLES = 256;
  localparam int SPINE_CYCLES = 8;

  int boundary_resets = 0;

  // One start on channel c at the given bus edge after a held core reset; its tile counts it and takes or drops it.
  // The model follows none of these starts. A taken start begins a response, and the next core reset cuts it off
  // long before its ranging record.
  task automatic start_after_reset(int c, int start_edge, output bit taken);
    ppe_response response;
    int drop_tag;
    int sequence_tag;
    hold_bus(start_edge);
    response = sparse_probe(c, 0, 0, UNSEEN, "first start after a core reset");
    core_reset(16);
    wait_bus_empty();
    settle_ring(12);
    drop_tag = ring_frame(0, c + 1, REG_DROP_COUNT, 0, 0);
    sequence_tag = ring_frame(0, c + 1, REG_SEQUENCE, 0, 0);
    ring_wait(sequence_tag);
    if (ring_value[sequence_tag] != 1 || ring_value[drop_tag] > 1)
      fail($sformatf("channel %0d: a start at edge %0d after a core reset gives SEQUENCE %0d and DROP_COUNT %0d", c,
                     start_edge, ring_value[sequence_tag], ring_value[drop_tag]));
    taken = ring_value[drop_tag] == 0;
    boundary_resets++;
  endtask

  // First edge at which channel c takes a start, searched from an edge expected to drop it (below) and one
  // expected to take it (above). A guess that proves wrong is widened in doubling steps. The top ignores every
  // start before FIRST_TAKEN_EDGE, so the edge before it counts as dropped.
  task automatic clear_boundary(int c, int below, int above, output int boundary);
    bit taken;
    int step;
    int middle;
    int limit;
    limit = FIRST_TAKEN_EDGE + 2 * CLEAR_CYCLES;
    step = 1;
    start_after_reset(c, below, taken);
    if (taken) begin
      while (taken) begin
        above = below;
        below = (below - step < FIRST_TAKEN_EDGE) ? FIRST_TAKEN_EDGE - 1 : below - step;
        step *= 2;
        if (below < FIRST_TAKEN_EDGE)
          taken = 0;
        else
          start_after_reset(c, below, taken);
      end
    end else begin
      start_after_reset(c, above, taken);
      while (!taken && above < limit) begin
        below = above;
        above = (above + step > limit) ? limit : above + step;
        step *= 2;
        start_after_reset(c, above, taken);
      end
      if (!taken) begin
        fail($sformatf("channel %0d takes no start up to edge %0d after a core reset", c, limit));
        boundary = -1;
        return;
      end
    end
    while (above - below > 1) begin
      middle = (below + above) / 2;
      start_after_reset(c, middle, taken);
      if (taken)
        above = middle;
      else
        below = middle;
    end
    boundary = above;
  endtask

  task automatic test_resets();
    ppe_response response;
    int value;
    int boundaries [8];
    int lowest;
    int highest;
    int guess;
    string text;
    power_on();
    for (int c = 0; c < 8; c++)
      configure_tile(c, 1, 300 + 11 * c, 64);

    // Core reset alone, in mid-traffic, with ring frames crossing it; a start in the first cycle after it
    ring_traffic_on = 1;
    fork
      random_ring();
    join_none
    random_bus(3000 + $urandom_range(500, 0));
    bus_queue.delete();
    hold_bus(5);
    // The model counts the drop once the reset has cleared it
    response = sparse_probe(0, 0, 40, UNSEEN, "start in the first cycle after a core reset");
    core_reset(16);
    sequence_next[0]++;
    drops[0]++;
    restore_checks();
    wait_core(300);
    hold_bus(0);
    stop_ring_traffic();
    wait_core(200);
    response = sparse_probe(0, 100, 180, ACCEPT, "after a core reset");
    response = sparse_probe(5, 1500, 1530, ACCEPT, "stale words after a core reset");
    wait_responses("core reset");
    check_banks("core reset");
    check_counters("core reset");

    // A start one cycle too early is ignored
    hold_bus(4);
    response = sparse_probe(2, 0, 0, UNSEEN, "start in the last ignored cycle");
    core_reset(16);
    restore_checks();
    wait_core(400);
    hold_bus(0);
    check_counters("start in the last ignored cycle");

    // Ring reset alone during a response; a read in the first ring cycle after it
    enable_tiles(8'h7F);
    configure_tile(1, 2, 1234, 80);
    response = begin_probe(1, 2048, ACCEPT, "across a ring reset");
    begin
      ppe_stimulus stimulus;
      stimulus = channel_stimulus(2048);
      queue_probe_symbol(1, stimulus, 0, 1, 1234, response, 0);
      wait_bus_empty();
      for (int c = 0; c < 6; c++)
        void'(ring_frame(c % 2, c + 1, REG_THRESHOLD, 99, 0));
      settle_ring(3 + $urandom_range(3, 0));
      ring_queue.delete();
      hold_ring(5);
      value = ring_frame(0, 3, REG_SEED, 0, 0);
      ring_reset(8);
      ring_wait(value);
      if (ring_value[value] != 16'h0BFF)
        fail($sformatf("SEED reads %04h in the first ring cycle after a ring reset", ring_value[value]));
      hold_ring(0);
      queue_probe_symbol(1, stimulus, 1, 0, 1234, response, 1);
      end_probe(response);
    end
    wait_responses("ring reset");
    response = sparse_probe(1, 50, 90, ACCEPT, "reset configuration after a ring reset");
    response = sparse_probe(7, 1900, 1999, ACCEPT, "enabled by a ring reset");
    wait_responses("ring reset values");
    check_banks("ring reset");
    check_counters("ring reset");

    // A ring word one cycle too early is ignored
    hold_ring(4);
    void'(ring_frame(0, 1, REG_ID, 16'h1111, 0));
    value = ring_frame(0, 4, REG_THRESHOLD, 0, 0);
    ring_queue.delete(1);
    ring_reset(8);
    ring_wait(value);
    if (ring_value[value] != 16'h0840)
      fail($sformatf("THRESHOLD reads %04h after a ring word in the last ignored cycle", ring_value[value]));
    hold_ring(0);

    // Both resets, overlapping, from random traffic; first accesses on both sides
    configure_tile(4, 2, 2222, 64);
    ring_traffic_on = 1;
    fork
      random_ring();
    join_none
    random_bus(2500 + $urandom_range(500, 0));
    ring_traffic_on = 0;
    ring_queue.delete();
    bus_queue.delete();
    hold_bus(5);
    hold_ring(5);
    response = sparse_probe(4, 0, 30, UNSEEN, "start after both resets");
    value = ring_frame(0, TOP_NODE, REG_TILE_ENABLE, 0, 0);
    fork
      ring_reset(8);
      begin
        wait_core($urandom_range(30, 2));
        core_reset(16);
      end
    join
    sequence_next[4]++;
    drops[4]++;
    restore_checks();
    ring_wait(value);
    if (ring_value[value] != 16'h00FF)
      fail($sformatf("TILE_ENABLE reads %04h in the first ring cycle after both resets", ring_value[value]));
    wait_core(400);
    hold_bus(0);
    hold_ring(0);
    settle_ring(14);
    response = sparse_probe(4, 300, 340, ACCEPT, "reset configuration after both resets");
    wait_responses("both resets");
    check_banks("both resets");
    check_counters("both resets");

    // Core reset with the stream stalled in the output pass; the core side enables every tile until the
    // ring's TILE_ENABLE reaches it again
    configure_tile(3, 1, 999, 64);
    enable_tiles(8'hFE);
    ready_mode = 2;
    response = sparse_probe(3, 10, 900, ACCEPT, "stalled in the output pass");
    while (records[3].size() > 0)
      @(negedge core_clk);
    wait_core(3500);
    if (!axis_stalled)
      fail("the stream is not stalled before the core reset");
    hold_bus(5);
    response = sparse_probe(0, 0, 20, UNSEEN, "start on a disabled channel after a core reset");
    fork
      core_reset(16);
      begin
        while (core_rst_n)
          @(negedge core_clk);
        while (!core_rst_n)
          @(negedge core_clk);
        ready_mode = 0;
      end
    join
    sequence_next[0]++;
    drops[0]++;
    wait_core(400);
    hold_bus(0);
    response = sparse_probe(0, 500, 600, UNSEEN, "disabled again after a core reset");
    wait_bus_empty();
    enable_tiles(8'hFF);
    response = sparse_probe(3, 1000, 1100, ACCEPT, "after a reset in the output pass");
    wait_responses("stalled output");
    check_banks("stalled output");
    check_counters("stalled output");

    // Reset starts swept over a ring write's crossing to the core
    for (int c = 0; c < 8; c++)
      configure_tile(c, 1, 3000 + c, 64);
    sweep_step(1, 0, 16, 0);
    sweep_step(1, 0, 24, 1);
    sweep_step(0, 1, 16, 2);
    sweep_step(0, 1, 24, 3);
    for (int c = 0; c < 8; c++)
      configure_tile(c, 1, 3000 + c, 64);
    sweep_step(1, 1, 16, 4);
    sweep_step(1, 1, 24, 5);
    check_counters("sweeps");

    // First start taken after a core reset, the same bus edge on every channel. A tile leaves CLEAR 256 cycles
    // after the first bus word is taken, and a start reaches it within the capture and spine budget.
    for (int c = 0; c < 8; c++) begin
      value = ring_frame(1, c + 1, REG_PROBE_CONFIG, 0, 0);
      config_m[c] = 1;
    end
    ring_wait(value);
    settle_ring(10);
    lowest = FIRST_TAKEN_EDGE + CLEAR_CYCLES - SPINE_CYCLES;
    highest = FIRST_TAKEN_EDGE + CLEAR_CYCLES;
    clear_boundary(0, lowest - 1, highest, boundaries[0]);
    guess = (boundaries[0] > 0) ? boundaries[0] : highest;
    for (int c = 1; c < 8; c++)
      clear_boundary(c, guess - 1, guess, boundaries[c]);
    text = "";
    for (int c = 0; c < 8; c++) begin
      text = {text, $sformatf(" %0d", boundaries[c])};
      if (c > 0 && boundaries[c] != boundaries[0])
        fail($sformatf("channel %0d takes its first start at edge %0d after a core reset, channel 0 at edge %0d", c,
                       boundaries[c], boundaries[0]));
      if (boundaries[c] < lowest || boundaries[c] > highest)
        fail($sformatf("channel %0d takes its first start at edge %0d after a core reset, outside %0d to %0d", c,
                       boundaries[c], lowest, highest));
    end
    $display("clear boundary: first start taken at edges%s after core_rst_n rises (%0d to %0d allowed), %0d core resets",
             text, lowest, highest, boundary_resets);
    core_reset(16);
    wait_core(400);
    hold_bus(0);
    check_banks("clear boundary");
    check_counters("clear boundary");
  endtask

  // Reads of one tile's status and of RESPONSES, back to back while a core reset is held
  int reset_read_tags [$];
  int reset_read_kinds [$];
  bit reset_reads_on = 0;

  task automatic feed_reset_reads(int c);
    int kind;
    int address [5] = '{REG_RESPONSES, REG_STATUS, REG_DROP_COUNT, REG_RESPONSE_COUNT, REG_SEQUENCE};
    kind = 0;
    while (reset_reads_on) begin
      if (ring_queue.size() < 4) begin
        reset_read_tags.push_back(ring_frame(0, kind == 0 ? TOP_NODE : c + 1, address[kind], 0, 0));
        reset_read_kinds.push_back(kind);
        kind = (kind + 1) % 5;
      end
      @(negedge ring_clk);
    end
  endtask

  // Sixteen held core resets, each asserted a sixteenth of three ring cycles later after a ring edge than the
  // one before, so that together they cover the crossing's round trip. A reset acts at the third core_clk edge
  // after core_rst_n falls, and every read that begins 8 ring cycles or more after that must find the counters
  // at zero, with STATUS in CLEAR until the reset ends.
  task automatic test_reset_reads();
    string names [5] = '{"RESPONSES", "STATUS", "DROP_COUNT", "RESPONSE_COUNT", "SEQUENCE"};
    ppe_stimulus stimulus;
    ppe_response response;
    realtime offset;
    realtime act_time;
    realtime release_time;
    real late;
    real worst_late;
    string worst_text;
    bit held;
    bit stale_value;
    int resets;
    int c;
    int tag;
    int kind;
    int value;
    int judged;
    int stale;
    int failed_resets;
    resets = 16;
    c = 5;
    worst_late = -1.0;
    worst_text = "";
    failed_resets = 0;
    power_on();
    configure_tile(c, 2, 1900, 64);
    for (int r = 0; r < resets; r++) begin

      // One response, its second symbol carrying a start, so that every counter reads 1 or more
      stimulus = channel_stimulus(2048);
      stimulus.sparse = 1;
      stimulus.only(200, 263);
      response = begin_probe(c, 2048, ACCEPT, $sformatf("before reset %0d", r));
      queue_probe_symbol(c, stimulus, 0, 1, 1900, response, 0);
      sequence_next[c]++;
      drops[c]++;
      queue_probe_symbol(c, stimulus, 1, 1, 1900, response, 1);
      end_probe(response);
      wait_responses($sformatf("before reset %0d", r));
      settle_ring(12);
      check_counters($sformatf("before reset %0d", r));

      // Held reset with reads running
      reset_read_tags.delete();
      reset_read_kinds.delete();
      reset_reads_on = 1;
      fork
        feed_reset_reads(c);
      join_none
      settle_ring(4);
      @(posedge ring_clk);
      offset = real'(r) * 3.0 * ring_period / real'(resets);
      #(offset);
      core_rst_n = 1'b0;
      repeat (3)
        @(posedge core_clk);
      act_time = $realtime;
      wait_core(2);
      bank_baseline();
      settle_ring(150);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      release_time = $realtime;
      settle_ring(20);
      reset_reads_on = 0;
      settle_ring(1);
      ring_wait(reset_read_tags[$]);

      // Every read from 8 ring cycles after the reset acted
      judged = 0;
      stale = 0;
      for (int i = 0; i < reset_read_tags.size(); i++) begin
        tag = reset_read_tags[i];
        kind = reset_read_kinds[i];
        late = (ring_start_time[tag] - act_time) / ring_period;
        if (late < 8.0)
          continue;
        judged++;
        if (!ring_value.exists(tag)) begin
          fail($sformatf("reset %0d: the read of %s begun %0.1f ring cycles after the reset acted did not return", r,
                         names[kind], late));
          continue;
        end
        value = ring_value[tag];
        held = ring_start_time[tag] < release_time;
        stale_value = (kind == 1 && !held) ? value > STATE_IDLE : value != 0;
        if (stale_value) begin
          stale++;
          if (stale <= 2)
            fail($sformatf("reset %0d: %s reads %0d, begun %0.1f ring cycles after the reset acted%s, expected %s", r,
                           names[kind], value, late, held ? "" : " and after it ended",
                           kind == 1 ? (held ? "CLEAR (0)" : "CLEAR or IDLE") : "0"));
          if (late > worst_late) begin
            worst_late = late;
            worst_text = $sformatf("reset %0d, %s reads %0d", r, names[kind], value);
          end
        end
      end
      if (judged < 50)
        fail($sformatf("reset %0d: only %0d reads began 8 ring cycles or more after the reset acted", r, judged));
      if (stale > 0)
        failed_resets++;
      $display("reset %0d: asserted %0.3f ns after a ring edge, held %0.1f ring cycles, %0d reads judged, %0d stale", r,
               offset, (release_time - act_time) / ring_period, judged, stale);
      wait_core(400);
      check_counters($sformatf("after reset %0d", r));
    end
    check_banks("reset reads");
    if (failed_resets > 0)
      fail($sformatf("%0d of %0d core resets gave stale reads, the latest begun %0.1f ring cycles after its reset acted (%s)",
                     failed_resets, resets, worst_late, worst_text));
    else
      $display("reset reads: every read from 8 ring cycles after each of %0d resets found the cleared values", resets);
  endtask

  // ==========================================================================
  // Golden cases of the reference model
  // ==========================================================================

  logic [31:0] golden_parameters [0:6];
  logic [49:0] golden_stimulus [0:65535];
  logic [63:0] golden_expected [0:4097];

  // Queues one golden case and replaces the bench's own expectation by the file's
  task automatic replay_golden(string base);
    ppe_response response;
    bus_word_t word;
    int c;
    int size;
    int m;
    int threshold;
    int last_probe;
    int touched;
    bit word_touched [2048];
    longint file_enables;
    $readmemh({base, "_parameters.hex"}, golden_parameters);
    c = golden_parameters[0];
    size = golden_parameters[1];
    m = golden_parameters[2];
    threshold = golden_parameters[4];
    file_enables = golden_parameters[6];
    $readmemh({base, "_stimulus.hex"}, golden_stimulus, 0, size * m - 1);
    $readmemh({base, "_expected.hex"}, golden_expected, 0, size + 1);
    configure_tile(c, m, golden_parameters[3], threshold & 255, (threshold >> 8) & 15);
    response = begin_probe(c, size, ACCEPT, base);
    if (response.sequence_number != golden_parameters[5])
      fail($sformatf("%s: the file gives sequence %0d, the bench expects %0d", base, golden_parameters[5],
                     response.sequence_number));
    last_probe = 0;
    for (int n = 0; n < size * m; n++)
      if (golden_stimulus[n][49])
        last_probe = n;
    for (int w = 0; w < 2048; w++)
      word_touched[w] = 0;
    for (int n = 0; n < size * m; n++) begin
      word.mark = (n == last_probe);
      word.valid = 1;
      word.data = golden_stimulus[n];
      bus_queue.push_back(word);
      if (word.data[49]) begin
        response.add(word.data[43:32], $signed(word.data[15:0]), $signed(word.data[31:16]));
        word_touched[word.data[43:33]] = 1;
      end
      if (word.data[48]) begin
        touched = 0;
        for (int w = 0; w < 2048; w++) begin
          touched += word_touched[w];
          word_touched[w] = 0;
        end
        response.end_symbol(touched);
      end
    end
    end_probe(response);

    // The bench's reference against the file
    if (response.record != golden_expected[0][51:0])
      fail($sformatf("%s: bench reference record %s, file %s", base, record_text(response.record),
                     record_text(golden_expected[0][51:0])));
    if (response.header != golden_expected[1])
      fail($sformatf("%s: bench reference header %s, file %s", base, header_text(response.header),
                     header_text(golden_expected[1])));
    for (int k = 0; k < size; k++)
      if (response.beats[k] != golden_expected[k + 2]) begin
        fail($sformatf("%s: bench reference beat %0d is %s, file %s", base, k, coefficient_text(response.beats[k]),
                       coefficient_text(golden_expected[k + 2])));
        break;
      end
    if (response.bank_reads() + response.bank_writes() != file_enables)
      fail($sformatf("%s: bench counts %0d bank enables, the file %0d", base,
                     response.bank_reads() + response.bank_writes(), file_enables));

    response.record = golden_expected[0][51:0];
    response.header = golden_expected[1];
    for (int k = 0; k < size; k++)
      response.beats[k] = golden_expected[k + 2];
  endtask

  task automatic test_golden();
    string base;
    int file;
    int found;
    power_on();
    found = 0;
    for (int c = 0; c < 8; c++)
      for (int size = 2048; size <= 4096; size += 2048)
        for (int m = 1; m <= 16; m++)
          for (int failed = 0; failed < 2; failed++) begin
            base = $sformatf("tests/cases/golden/channel%0d_n%0d_m%0d", c, size, m);
            if (failed)
              base = {base, "_failed"};
            file = $fopen({base, "_parameters.hex"}, "r");
            if (file == 0)
              continue;
            $fclose(file);
            $display("golden case %s", base);
            replay_golden(base);
            found++;
          end
    if (found == 0)
      fail("no golden case found under tests/cases/golden");
    wait_responses("golden");
    check_banks("golden");
    check_counters("golden");
  endtask

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  longint watchdog_ns = 3000000;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    fork
      begin
        #(real'(watchdog_ns));
        $display("BENCH FAIL: watchdog after %0d ns in test %s", watchdog_ns, test_name);
        $finish;
      end
    join_none
    $display("test %s", test_name);
    case (test_name)
      "workload":           test_workload();
      "idle":               test_idle();
      "two_channels":       test_two_channels();
      "turnaround":         test_turnaround();
      "exclusions":         test_exclusions();
      "backpressure":       test_backpressure();
      "ring":               test_ring();
      "drop":               test_drop();
      "disable_accumulate": test_disable_accumulate();
      "resets":             test_resets();
      "reset_reads":        test_reset_reads();
      "golden":             test_golden();
      default:              fail($sformatf("no test %s", test_name));
    endcase
    finish_test();
  end

endmodule
