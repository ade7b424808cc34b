// ===========================================================================
// fourstate.f   Files of the four-state simulation
// ===========================================================================
tb/ppe_bench_pkg.sv
sim/fakeram_256x128.v
sim/ICGx1_ASAP7_75t_R.v
sim/TIEHIx1_ASAP7_75t_R.v
sim/TIELOx1_ASAP7_75t_R.v
sim/AND2x2_ASAP7_75t_R.v
-f rtl/ppe_top.f
tests/fourstate/gate_start_closed.sv
tests/fourstate/fourstate_tb.sv
