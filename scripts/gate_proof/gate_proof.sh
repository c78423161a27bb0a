#!/usr/bin/env bash
# ============================================================================
# gate_proof.sh   averager gate proof runs and verdict
# ============================================================================

set -u

out=${1:?usage: gate_proof.sh OUT_DIR}
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# sby takes the RTL paths from the working folder
cd "$here" || exit 1

if ! command -v sby > /dev/null; then
  echo "GATE PROOF proof: FAIL (sby not found)"
  echo "GATE PROOF FAIL"
  exit 1
fi

rm -rf "$out/gate_proof_proof" "$out/gate_proof_reach"
start=$(date +%s)
timeout 900 sby -f -j 2 --prefix "$out/gate_proof" gate_proof.sby proof reach > "$out/sby.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

proof_log=$out/gate_proof_proof/logfile.txt
reach_log=$out/gate_proof_reach/logfile.txt
verdict=PASS

# ============================================================================
# Proof
# ============================================================================

if [ "$status" -eq 124 ]; then
  echo "GATE PROOF proof: FAIL (no result within 900 s)"
  verdict=FAIL
elif [ ! -f "$proof_log" ]; then
  echo "GATE PROOF proof: FAIL (no log, see $out/sby.log)"
  verdict=FAIL
elif grep -q 'summary: successful proof by k-induction' "$proof_log" &&
     grep -q 'DONE (PASS, rc=0)' "$proof_log"; then
  depth=$(sed -n 's/^proof: depth //p' gate_proof.sby)
  steps=$(( $(grep -c 'Trying induction in step' "$proof_log") - 1 ))
  echo "GATE PROOF proof: PASS (k-induction, depth $depth steps of half a cycle, closed over $steps)"
else
  done_line=$(grep -o 'DONE (.*)' "$proof_log" | tail -n 1)
  echo "GATE PROOF proof: FAIL (${done_line:-no result, see $out/sby.log})"
  # Failures with a step come from the base case, the others from induction.
  failures=$(grep 'summary:   failed assertion' "$proof_log" | sed 's/.*failed assertion gate_harness\.//')
  echo "$failures" | sed -n 's/^\([^ ]*\) at \([^ ]*\) step \([0-9]*\)$/GATE PROOF counterexample \1 at step \3 (\2)/p'
  if grep -q 'Status returned by engine for basecase: FAIL' "$proof_log"; then
    echo "GATE PROOF trace $out/gate_proof_proof/engine_0/trace.vcd"
  else
    echo "$failures" | sed -n 's/^\([^ ]*\) at \([^ ]*\)$/GATE PROOF undecided: induction step fails \1 (\2)/p'
  fi
  verdict=FAIL
fi

# ============================================================================
# Reach
# ============================================================================

# A gate that never closed, or assumptions that leave no run, would let the
# proof pass with nothing shown.
if [ -f "$reach_log" ] && grep -q 'DONE (PASS, rc=0)' "$reach_log"; then
  reached=$(grep -c 'summary:   reached cover statement' "$reach_log")
  echo "GATE PROOF reach: PASS ($reached covers reached)"
else
  echo "GATE PROOF reach: FAIL (see $out/gate_proof_reach/logfile.txt)"
  sed -n 's/.*Unreached cover statement at gate_harness: \(.*\)/GATE PROOF unreached \1/p' "$reach_log" 2> /dev/null
  verdict=FAIL
fi

echo "GATE PROOF time ${seconds} s"
echo "GATE PROOF $verdict"
[ "$verdict" = PASS ]
