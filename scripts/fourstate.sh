#!/usr/bin/env bash
# ============================================================================
# fourstate.sh   Icarus four-state simulation after reset
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/fourstate}
mkdir -p "$out"
kit=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog

# Run-time copies of the SRAM models: Icarus needs the memory array declared
# before the blocks that use it, and the access messages are turned off.
sram=$out/models
mkdir -p "$sram"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
    python3 - "$kit/$macro.v" "$sram/$macro.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
decl = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", text, re.M)
if decl is None:
    sys.exit("memory declaration not found in " + sys.argv[1])
text = text.replace(decl.group(0), "")
text = text.replace("  reg  csb0_reg;", decl.group(0) + "  reg  csb0_reg;", 1)
text = text.replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
open(sys.argv[2], "w").write(text)
PY
done

# RTL in the order design.json gives
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -gno-assertions -o "$out/fourstate.vvp" -s fourstate_tb \
    -DFUNCTIONAL -DUNIT_DELAY=#1 \
    "$sram/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
    "$sram/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
    $files tests/fourstate/fourstate_tb.v 2>&1 | tee "$out/compile.log"

# Two runs: a functional start, and a start in test mode that is then taken
# to functional mode under reset. Each must end with its own PASS line.
status=0
for run in functional_start test_start; do
    args=""
    [ "$run" = test_start ] && args="+TEST_START"
    vvp -n "$out/fourstate.vvp" $args > "$out/run_$run.log" 2>&1 || true
    grep -v "Reading\|Writing" "$out/run_$run.log" | tail -20
    if grep -q "^FOURSTATE RUN $run\$" "$out/run_$run.log" &&
       tail -n 5 "$out/run_$run.log" | grep -q '^FOURSTATE PASS$'; then
        echo "fourstate $run: PASS"
    else
        echo "fourstate $run: no PASS line"
        status=1
    fi
done
exit $status
