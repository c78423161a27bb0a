#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh   gate-level shift through the eight scan chains
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

odb=${1:-build/flow/results/sky130hd/loure_tical/base/6_final.odb}
out=${2:-build/scan}
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

fail() {
    echo "scan_shift: $*" >&2
    echo "SCAN FAIL"
    exit 1
}

for tool in openroad verilator timeout; do
    command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$odb" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v"; do
    [[ -f $file ]] || fail "$file not found"
done

rm -rf "$out/obj" "$out/netlist.v" "$out/scan_chains.svh"
mkdir -p "$out/models"

# ----------------------------------------------------------------------------
# Chains and netlist from the database
# ----------------------------------------------------------------------------

SCAN_ODB=$odb SCAN_OUT=$out timeout 300 openroad -exit -no_init -threads 3 \
    scripts/scan_trace.tcl > "$out/trace.log" 2>&1 || fail "trace failed, see $out/trace.log"
grep '^SCAN trace' "$out/trace.log" || true
[[ $(grep -c '^SCAN trace: chain [0-7] has [0-9]* flops' "$out/trace.log") -eq 8 ]] \
    || fail "trace log does not list eight chains"
grep -q '^SCAN trace: [0-9]* scan flops' "$out/trace.log" || fail "trace log has no flop count"
[[ -s $out/netlist.v && -s $out/scan_chains.svh ]] || fail "trace wrote no netlist or chain table"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# Run-time copies of the SRAM models with the access messages off
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    [[ -f $kit/$macro.v ]] || fail "$kit/$macro.v not found"
    sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$kit/$macro.v" > "$out/models/$macro.v"
done

# A net with two drivers fails the build, because the two-state simulation
# would settle it on one of them and hide the conflict.
timeout 600 verilator --binary --timing --timescale 1ns/1ps \
    --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -Werror-MULTIDRIVEN \
    -DFUNCTIONAL -DUNIT_DELAY= -I"$out" \
    --Mdir "$out/obj" --top-module scan_shift_tb -o scan_shift -j 3 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    "$out/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$out/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    "$out/netlist.v" scripts/scan_shift_tb.sv > "$out/build.log" 2>&1 || {
    grep '^%Error' "$out/build.log" | head -10
    fail "Verilator build failed, see $out/build.log"
}

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# Every flop starts from a random value. After its length in clocks a chain
# can show nothing but the shifted pattern.
status=0
timeout 300 "$out/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 \
    > "$out/shift.log" 2>&1 || status=$?
grep '^SCAN ' "$out/shift.log" || true
[[ $status -eq 0 ]] || fail "simulation ended with status $status, see $out/shift.log"
[[ $(grep -c '^SCAN chain [0-7] length [0-9]* \(PASS\|FAIL\)' "$out/shift.log") -eq 8 ]] \
    || fail "simulation log does not report eight chains"
[[ $(grep '^SCAN \(PASS\|FAIL\)$' "$out/shift.log") == "SCAN PASS" ]]
