rtl/ppe_sram_256x128.sv
rtl/ppe_clock_gate.sv
rtl/ppe_sync.sv
rtl/ppe_reset_sync.sv
rtl/tile_regs.sv
rtl/tile_pattern.sv
rtl/tile_ingest.sv
rtl/tile_banks.sv
rtl/tile_control.sv
rtl/tile_accumulator.sv
rtl/tile_round.sv
rtl/tile_magnitude.sv
rtl/tile_cordic.sv
rtl/tile_reciprocal.sv
rtl/tile_solver.sv
rtl/tile_fit.sv
rtl/tile_equalize.sv
rtl/tile_output.sv
rtl/tile_finalize.sv
rtl/ppe_tile.sv
