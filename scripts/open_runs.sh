#!/bin/bash
# ============================================================================
# open_runs.sh
# Bench runs that fail on the frozen RTL
# ============================================================================

set -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
OUT=${OPEN_RUNS_OUT:-$ROOT/build/open_runs}
SIM_SECONDS=${OPEN_RUNS_SECONDS:-120}
JOBS=${GATE_SIM_JOBS:-4}
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
SRAM_MODEL=$ROOT/tests/four_state/fakeram7_256x256.v

# Each run checks a clause of the interface specification that the RTL
# misses, so it stays out of the signoff list, whose runs must all pass
# for the mutants.
RUNS=("+test=restart +seed=1")

fail() {
  echo "OPEN_RUNS FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
command -v verilator > /dev/null || fail "no verilator"
rm -rf "$OUT"
mkdir -p "$OUT"

# RTL files first, then the bench's, as design.json lists them
mapfile -t SOURCES < <(cd "$ROOT" && python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)')
[ ${#SOURCES[@]} -gt 2 ] || fail "no sources in design.json"
SOURCES=("${SOURCES[@]/#/$ROOT/}")

python3 "$ROOT/tests/gate_sim/verilator_models.py" \
  --sources     "${SOURCES[@]}" \
  --liberty-dir "$LIBERTY" \
  --cells-out   "$OUT/cells.v" \
  > "$OUT/models.log" 2>&1 \
  || { cat "$OUT/models.log"; fail "cell models"; }

verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique --top-module edec_tb \
  -j "$JOBS" --build-jobs "$JOBS" -CFLAGS -O1 \
  --Mdir "$OUT/obj" -o bench \
  "$SRAM_MODEL" "$OUT/cells.v" "${SOURCES[@]}" \
  > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; fail "build"; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  read -r -a arguments <<< "$run"
  (cd "$ROOT" && timeout "$SIM_SECONDS" "$OUT/obj/bench" +verilator+seed+1 "${arguments[@]}" +period_ns=1.25) \
    > "$OUT/$name.log" 2>&1
  status=$?
  grep 'MISMATCH' "$OUT/$name.log" | head -5
  if [ $status -eq 0 ] && tail -n 5 "$OUT/$name.log" | grep -q '^BENCH PASS$' \
     && ! grep -q 'BENCH FAIL' "$OUT/$name.log"; then
    echo "OPEN_RUNS $name pass"
  else
    echo "OPEN_RUNS $name FAIL (exit $status)"
    failed=$((failed + 1))
  fi
done
[ $failed -eq 0 ] || fail "$failed of ${#RUNS[@]} runs"
echo "OPEN_RUNS PASS ${#RUNS[@]} runs"
