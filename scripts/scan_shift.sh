#!/bin/bash
# ============================================================================
# scan_shift.sh
# Scan chain trace and shift simulation of the netlist
# ============================================================================

set -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${NETLIST:-$ROOT/build/flow/edec/6_final.v}
OUT=${SCAN_SHIFT_OUT:-$ROOT/build/gate_sim/scan_shift}
SIM_SECONDS=${SCAN_SHIFT_SECONDS:-600}
JOBS=${GATE_SIM_JOBS:-4}
TESTS=$ROOT/tests/scan_shift
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
SRAM_MODEL=$ROOT/tests/four_state/fakeram7_256x256.v

fail() {
  echo "SCAN_SHIFT FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
[ -s "$NETLIST" ] || fail "no netlist at $NETLIST"
command -v verilator > /dev/null || fail "no verilator"
rm -rf "$OUT"
mkdir -p "$OUT"
echo "SCAN_SHIFT netlist $NETLIST"

start=$SECONDS
python3 "$TESTS/scan_chains.py" \
  --netlist      "$NETLIST" \
  --liberty-dir  "$LIBERTY" \
  --plusargs-out "$OUT/chains.args" \
  2>&1 | tee "$OUT/trace.log"
trace_status=$?
echo "SCAN_SHIFT traced in $((SECONDS - start)) s"
# A broken or unbalanced chain gives no lengths worth simulating.
[ $trace_status -eq 0 ] || fail "trace, simulation not run"
mapfile -t CHAIN_ARGS < "$OUT/chains.args"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
python3 "$ROOT/tests/gate_sim/verilator_models.py" \
  --sources     "$NETLIST" \
  --liberty-dir "$LIBERTY" \
  --cells-out   "$OUT/cells.v" \
  --netlist     "$NETLIST" \
  --netlist-out "$OUT/edec_netlist.v" \
  --wrapper-out "$OUT/edec_ports.v" \
  > "$OUT/models.log" 2>&1 \
  || { cat "$OUT/models.log"; fail "cell models"; }

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
# Icarus needs over an hour for the shift, because every scan bit toggles the
# logic behind its flop, so the netlist runs in Verilator from a random start.
start=$SECONDS
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  --x-initial unique --x-assign unique \
  --top-module edec_scan_shift_tb \
  -j "$JOBS" --build-jobs "$JOBS" \
  --output-split 20000 --output-split-cfuncs 2000 \
  -CFLAGS -O1 \
  --Mdir "$OUT/obj" -o shift \
  "$SRAM_MODEL" "$OUT/cells.v" "$OUT/edec_ports.v" "$OUT/edec_netlist.v" \
  "$TESTS/edec_scan_shift_tb.sv" \
  > "$OUT/build.log" 2>&1 \
  || { tail -20 "$OUT/build.log"; fail "build"; }
echo "SCAN_SHIFT built in $((SECONDS - start)) s"

start=$SECONDS
timeout "$SIM_SECONDS" "$OUT/obj/shift" +verilator+rand+reset+2 +verilator+seed+7 "${CHAIN_ARGS[@]}" \
  > "$OUT/sim.log" 2>&1
status=$?
echo "SCAN_SHIFT simulated in $((SECONDS - start)) s"
grep '^SCAN_SHIFT' "$OUT/sim.log"
[ $status -eq 124 ] && fail "timeout after $SIM_SECONDS s"
[ $status -eq 0 ]   || fail "simulator exit $status"
grep -q '^SCAN_SHIFT simulation PASS$' "$OUT/sim.log" || fail "simulation"
echo "SCAN_SHIFT PASS $(grep -c '^SCAN_SHIFT chain .* PASS$' "$OUT/sim.log") chains traced and shifted"
