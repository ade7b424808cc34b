#!/usr/bin/env bash
# ===========================================================================
# run.sh   Tile unit tests in Verilator and the simulator
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."
root=$PWD
work=${BUILD:-build}/unit-tile
mkdir -p "$work"

models="tb/ppe_bench_pkg.sv sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.v"
common="rtl/ppe_sram_256x128.sv rtl/ppe_clock_gate.sv rtl/ppe_sync.sv rtl/ppe_reset_sync.sv"

declare -A sources
sources[sram]="$models rtl/ppe_sram_256x128.sv rtl/ppe_clock_gate.sv"
sources[banks]="$models $common rtl/tile_banks.sv"
sources[ingest]="$models $common rtl/tile_pattern.sv rtl/tile_ingest.sv rtl/tile_banks.sv"
sources[regs]="$models $common rtl/tile_regs.sv"
if [ -f rtl/ppe_tile.f ]; then
    sources[tile]="$models $(grep -v '^#' rtl/ppe_tile.f | tr '\n' ' ')"
fi

tests=${*:-sram banks}
passed=0
failed=0

for test in $tests; do
    files="${sources[$test]} tests/unit/tile/${test}_tb.sv"
    log=$work/$test.log

    # Verilator
    if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "${test}_tb" -Mdir "$work/obj_$test" $files >"$log" 2>&1 &&
       "$work/obj_$test/V${test}_tb" >>"$log" 2>&1 &&
       grep -q "^TEST PASS" "$log"; then
        echo "verilator $test: pass"
        passed=$((passed + 1))
    else
        echo "verilator $test: FAIL (see $log)"
        failed=$((failed + 1))
    fi

    # Four-state simulator
    if poppy sim $files --top "${test}_tb" >"$log.4state" 2>&1 &&
       grep -q "^TEST PASS" "$log.4state"; then
        echo "simulator $test: pass"
        passed=$((passed + 1))
    else
        echo "simulator $test: FAIL (see $log.4state)"
        failed=$((failed + 1))
    fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
