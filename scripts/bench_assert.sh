#!/usr/bin/env bash
# ============================================================================
# bench_assert.sh   testbench runs with assertions and design watches
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

# signoff builds the bench without --assert and may not reach inside the
# design, so the chip-select assertions of the averager and estimator, the
# watch on their gated clocks and the watch on the control port's read word
# are compiled in here, and the memory and reset runs repeated.
out=${1:-build/assert}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')
files="$files tb/gate_watch.sv tb/ctl_result_watch.sv"

rm -rf "$out/obj"
mkdir -p "$out/models"

# Run-time copies of the SRAM models with the access messages off
sram=$out/models
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit/$macro.v" > "$sram/$macro.v"
done
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/obj" --top-module loure_tical_tb -o bench -j 3 \
    "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $files > "$out/build.log" 2>&1

status=0
for test in workload avg_k0 avg_k8 cancel estimator reset_smp reset_read; do
    "$out/obj/bench" +test=$test +period_ns=12.121 > "$out/$test.log" 2>&1 || true
    if grep -v '^- ' "$out/$test.log" | tail -n 1 | grep -q '^BENCH PASS$' && ! grep -q 'Assertion failed' "$out/$test.log" \
        && grep -q '^gated clocks: [0-9]* windows checked$' "$out/$test.log" \
        && grep -q '^result watch: [1-9][0-9]* sample cycles' "$out/$test.log"; then
        echo "PASS  $test  ($(grep -m 1 '^gated clocks' "$out/$test.log"); $(grep -m 1 '^result watch' "$out/$test.log"))"
    else
        echo "FAIL  $test"
        grep -m 3 'Assertion failed\|BENCH FAIL\|^gated clocks\|^result watch' "$out/$test.log" || tail -n 3 "$out/$test.log"
        status=1
    fi
done
exit $status
