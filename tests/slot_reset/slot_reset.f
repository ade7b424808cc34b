// ===========================================================================
// slot_reset.f   Files of the slot register reset case
// ===========================================================================
tb/ppe_bench_pkg.sv
sim/fakeram_256x128.v
sim/ICGx1_ASAP7_75t_R.v
-f rtl/ppe_tile.f
tests/slot_reset/slot_reset_tb.sv
