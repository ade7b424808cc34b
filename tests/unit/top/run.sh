#!/usr/bin/env bash
# ===========================================================================
# run.sh   Top unit tests in Verilator and the simulator
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/../../.."
work=${BUILD:-build}/unit-top
mkdir -p "$work"

gates="sim/ICGx1_ASAP7_75t_R.v rtl/ppe_clock_gate.sv"
ties="sim/TIEHIx1_ASAP7_75t_R.v sim/TIELOx1_ASAP7_75t_R.v sim/AND2x2_ASAP7_75t_R.v"

declare -A sources
sources[fft_capture]="$gates rtl/top_fft_capture.sv"
sources[ranging]="$gates rtl/top_ranging.sv"
sources[stream]="$gates rtl/top_skid_buffer.sv rtl/top_arbiter.sv rtl/top_output_fifo.sv"
sources[ring_master]="$gates $ties rtl/ppe_sync.sv rtl/top_ring_master.sv rtl/top_revision.sv rtl/top_regs.sv
    tests/unit/top/ring_node_model.sv"
sources[top]="$gates $ties rtl/ppe_sync.sv rtl/ppe_reset_sync.sv tests/unit/top/tile_model.sv
    $(grep -v '^-f' rtl/ppe_top.f | tr '\n' ' ')"

tests=${*:-fft_capture ranging stream ring_master top}
passed=0
failed=0

check() {
    local name=$1
    local log=$2
    if grep -q "TEST PASS" "$log" && ! grep -q "%Error\|TEST FAIL\|error:" "$log"; then
        echo "$name: pass"
        passed=$((passed + 1))
    else
        echo "$name: FAIL (see $log)"
        failed=$((failed + 1))
    fi
}

for test in $tests; do
    files="${sources[$test]} tests/unit/top/${test}_tb.sv"

    # Verilator
    log=$work/$test.verilator.log
    if verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
            --top-module "${test}_tb" -Mdir "$work/obj_$test" -o "${test}_tb" $files >"$log" 2>&1; then
        "$work/obj_$test/${test}_tb" >>"$log" 2>&1
    fi
    check "verilator $test" "$log"

    # Four-state simulator
    log=$work/$test.poppy.log
    printf '%s\n' $files >"$work/$test.f"
    poppy sim -f "$work/$test.f" --top "${test}_tb" --seed 7 >"$log" 2>&1
    check "simulator $test" "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
