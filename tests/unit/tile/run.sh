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
declare -A runs
sources[sram]="$models rtl/ppe_sram_256x128.sv rtl/ppe_clock_gate.sv"
sources[banks]="$models $common rtl/tile_banks.sv"
sources[ingest]="$models $common rtl/tile_pattern.sv rtl/tile_ingest.sv rtl/tile_banks.sv"
sources[regs]="$models $common rtl/tile_regs.sv"
if [ -f rtl/ppe_tile.f ]; then
    sources[tile]="$models $(grep -v '^#' rtl/ppe_tile.f | tr '\n' ' ')"
fi

python3 tests/unit/tile/ingest_cases.py "$work/cases" >"$work/cases.list"
runs[ingest]=$(for name in $(cat "$work/cases.list"); do echo "+case=$work/cases/$name"; done)

runs[tile]=$(for name in tests/cases/golden/*_parameters.hex; do echo "+case=${name%_parameters.hex}"; done)

tests=${*:-sram banks ingest regs tile}
passed=0
failed=0

for test in $tests; do
    files="${sources[$test]} tests/unit/tile/${test}_tb.sv"
    log=$work/$test.log

    plusargs=${runs[$test]:-+run}

    # Verilator
    if ! verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
            --top-module "${test}_tb" -Mdir "$work/obj_$test" $files >"$log" 2>&1; then
        echo "verilator $test: FAIL to build (see $log)"
        failed=$((failed + 1))
        plusargs=""
    fi
    for plusarg in $plusargs; do
        name="$test ${plusarg##*/}"
        if "$work/obj_$test/V${test}_tb" "$plusarg" >"$log.run" 2>&1 &&
           grep -q "^TEST PASS" "$log.run"; then
            echo "verilator $name: pass"
            passed=$((passed + 1))
        else
            echo "verilator $name: FAIL"
            grep "FAIL" "$log.run" | head -5
            failed=$((failed + 1))
        fi
    done

    # Four-state simulator
    for plusarg in ${runs[$test]:-+run}; do
        name="$test ${plusarg##*/}"
        if poppy sim $files --top "${test}_tb" "$plusarg" >"$log.4state" 2>&1 &&
           grep -q "^TEST PASS" "$log.4state"; then
            echo "simulator $name: pass"
            passed=$((passed + 1))
        else
            echo "simulator $name: FAIL"
            grep "FAIL\|rror" "$log.4state" | head -5
            failed=$((failed + 1))
        fi
    done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
