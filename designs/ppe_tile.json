{
  "top": "ppe_tile",
  "files": [
    "rtl/ppe_sram_256x128.sv",
    "rtl/ppe_clock_gate.sv",
    "rtl/ppe_sync.sv",
    "rtl/ppe_reset_sync.sv",
    "rtl/tile_regs.sv",
    "rtl/tile_pattern.sv",
    "rtl/tile_ingest.sv",
    "rtl/tile_banks.sv",
    "rtl/tile_control.sv",
    "rtl/tile_accumulator.sv",
    "rtl/tile_round.sv",
    "rtl/tile_magnitude.sv",
    "rtl/tile_cordic.sv",
    "rtl/tile_reciprocal.sv",
    "rtl/tile_solver.sv",
    "rtl/tile_fit.sv",
    "rtl/tile_equalize.sv",
    "rtl/tile_output.sv",
    "rtl/tile_finalize.sv",
    "rtl/ppe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9765625,
      "target_ns": 0.9765625
    },
    {
      "port": "ring_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ppe_tb",
    "files": [
      "rtl/top_skid_buffer.sv",
      "rtl/top_fft_capture.sv",
      "rtl/top_ranging.sv",
      "rtl/top_arbiter.sv",
      "rtl/top_output_fifo.sv",
      "rtl/top_ring_master.sv",
      "rtl/top_revision.sv",
      "rtl/top_regs.sv",
      "rtl/ppe_top.sv",
      "tb/ppe_bench_pkg.sv",
      "tb/ppe_ref_pkg.sv",
      "tb/ppe_stim_pkg.sv",
      "tb/ppe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/golden"
    ],
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=two_channels",
      "+test=turnaround",
      "+test=exclusions",
      "+test=backpressure",
      "+test=ring",
      "+test=resets",
      "+test=reset_reads",
      "+test=drop",
      "+test=disable_accumulate",
      "+test=golden"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ppe_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": {
    "figure": "bench_finalize_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
