// ===========================================================================
// crossing.f   Files of the register crossing test
// ===========================================================================
sim/ICGx1_ASAP7_75t_R.v
sim/TIEHIx1_ASAP7_75t_R.v
sim/TIELOx1_ASAP7_75t_R.v
sim/AND2x2_ASAP7_75t_R.v
rtl/ppe_clock_gate.sv
rtl/ppe_sync.sv
rtl/tile_regs.sv
rtl/top_revision.sv
rtl/top_regs.sv
tests/crossing/load_monitor.sv
tests/crossing/copy_monitor.sv
tests/crossing/handshake_monitor.sv
tests/crossing/crossing_tb.sv
