#!/usr/bin/env bash
# ===========================================================================
# run.sh   Finalize unit tests in Verilator
# ===========================================================================
set -euo pipefail
cd "$(dirname "$0")/../../.."
work=${BUILD:-build}/finalize/unit
mkdir -p "$work"

python3 tests/unit/finalize/make_vectors.py "$work" ${MODEL:+--model "$MODEL"} >"$work/cases.log"

finalize="rtl/tile_finalize.sv rtl/tile_fit.sv rtl/tile_equalize.sv rtl/tile_output.sv
          rtl/tile_solver.sv rtl/tile_cordic.sv rtl/tile_reciprocal.sv rtl/tile_magnitude.sv
          rtl/tile_accumulator.sv rtl/tile_round.sv rtl/ppe_clock_gate.sv sim/ICGx1_ASAP7_75t_R.v"
flags="--binary --timing --assert --timescale 1ns/1ps -j 2 -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL"

status=0
verilator $flags --top-module tb_cordic -Mdir "$work/obj_cordic" \
    rtl/tile_cordic.sv rtl/tile_reciprocal.sv tests/unit/finalize/tb_cordic.sv >"$work/cordic.build.log" 2>&1
(cd "$work" && ./obj_cordic/Vtb_cordic) | tee "$work/cordic.log" | grep -E "PASS|FAIL" || status=1

verilator $flags --top-module tb_solver -Mdir "$work/obj_solver" \
    rtl/tile_solver.sv tests/unit/finalize/tb_solver.sv >"$work/solver.build.log" 2>&1
(cd "$work" && ./obj_solver/Vtb_solver) | tee "$work/solver.log" | grep -E "solver:|PASS|FAIL" || status=1

verilator $flags --top-module tb_finalize -Mdir "$work/obj_finalize" \
    $finalize tests/unit/finalize/tb_finalize.sv >"$work/finalize.build.log" 2>&1
cases=$(ls -d "$work"/case[0-9]* | wc -l)
for ready in 100 60; do
    (cd "$work" && ./obj_finalize/Vtb_finalize +cases=$cases +ready=$ready) >"$work/finalize.$ready.log"
    grep -E "cycles|FAIL|PASS" "$work/finalize.$ready.log" | head -20
    grep -q "^PASS" "$work/finalize.$ready.log" || status=1
done
exit $status
