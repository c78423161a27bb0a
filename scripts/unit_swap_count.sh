#!/usr/bin/env bash
# ============================================================================
# unit_swap_count.sh   SWAP_COUNT unit test of the control port
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:?usage: unit_swap_count.sh BUILD_FOLDER}
mkdir -p "$out"
rm -f "$out/swap_count.vvp" "$out/compile.log" "$out/run.log"

for tool in iverilog vvp; do
    if ! command -v "$tool" > /dev/null; then
        echo "swap_count: $tool not found"
        exit 1
    fi
done

# ============================================================================
# Build
# ============================================================================

if ! iverilog -g2012 -o "$out/swap_count.vvp" -s swap_count_tb \
        rtl/synchronizer.sv rtl/ctl_regs.sv rtl/ctl_port.sv \
        tests/unit/swap_count_tb.sv > "$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "swap_count: build failed"
    exit 1
fi

# ============================================================================
# Run
# ============================================================================

status=0
timeout 120 vvp -n "$out/swap_count.vvp" > "$out/run.log" 2>&1 || status=$?
grep '^SWAP_COUNT UNIT\|FATAL\|ERROR' "$out/run.log" | tail -40 || true

if grep -q '^SWAP_COUNT UNIT MISS' "$out/run.log"; then
    echo "swap_count: FAIL, MISS lines in $out/run.log"
    exit 1
fi
if [ "$status" -ne 0 ]; then
    echo "swap_count: FAIL, vvp exited with $status"
    exit 1
fi
if ! grep -q '^SWAP_COUNT UNIT PASS$' "$out/run.log"; then
    echo "swap_count: FAIL, no PASS line in $out/run.log"
    exit 1
fi
echo "swap_count: PASS"
