#!/bin/bash
# ============================================================================
# four_state.sh
# Icarus four-state reset check on a gate netlist
# ============================================================================

set -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${NETLIST:-$ROOT/build/flow/edec/1_synth.v}
OUT=${FOUR_STATE_OUT:-$ROOT/build/four_state/run}
SIM_SECONDS=${FOUR_STATE_SECONDS:-240}
TESTS=$ROOT/tests/four_state
KIT=$FLOW_HOME/platforms/asap7/verilog/stdcell
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "FOUR_STATE FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
[ -s "$NETLIST" ] || fail "no netlist at $NETLIST"
mkdir -p "$OUT"
echo "FOUR_STATE netlist $NETLIST"

# The kit models only the RVT cells, and its sequential file does not parse
# in Icarus, so the LVT, SLVT and sequential cells come from Liberty.
KIT_MODELS=()
for group in AO OA SIMPLE INVBUF; do
  KIT_MODELS+=("$KIT/asap7sc7p5t_${group}_RVT_TT_201020.v")
done

python3 "$TESTS/cell_models.py" \
  --netlist     "$NETLIST" \
  --liberty-dir "$LIBERTY" \
  --kit-models  "${KIT_MODELS[@]}" \
  --own-models  "$TESTS/fakeram7_256x256.v" \
  --census      edec_four_state_tb \
  --cells-out   "$OUT/cells.v" \
  --wrapper-out "$OUT/edec_vector_ports.v" \
  || fail "model generation"

# ----------------------------------------------------------------------------
# Compile
# ----------------------------------------------------------------------------
LIBRARY_ARGS=()
for file in "${KIT_MODELS[@]}"; do
  LIBRARY_ARGS+=(-l "$file")
done

iverilog -g2012 -s edec_four_state_tb -o "$OUT/sim.vvp" \
  "$TESTS/edec_four_state_tb.sv" \
  "$TESTS/fakeram7_256x256.v" \
  "$OUT/cells.v" \
  "$OUT/edec_vector_ports.v" \
  "$NETLIST" \
  "${LIBRARY_ARGS[@]}" \
  > "$OUT/compile.log" 2>&1 \
  || { tail -20 "$OUT/compile.log"; fail "compile"; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
timeout "$SIM_SECONDS" vvp -n "$OUT/sim.vvp" > "$OUT/sim.log" 2>&1
status=$?
grep '^FOUR_STATE' "$OUT/sim.log" | grep -v '^FOUR_STATE \(PASS\|FAIL\)$' | grep -v '^FOUR_STATE unknown flop '
[ $status -eq 124 ] && fail "timeout after $SIM_SECONDS s"
[ $status -eq 0 ]   || fail "simulator exit $status"
known=$(grep -c '^FOUR_STATE .* known '    "$OUT/sim.log")
unknown=$(grep -c '^FOUR_STATE .* UNKNOWN '  "$OUT/sim.log")
not_low=$(grep -c '^FOUR_STATE .* NOT LOW '  "$OUT/sim.log")
tail -n 3 "$OUT/sim.log" | grep -q '^FOUR_STATE PASS$' \
  || fail "$unknown control outputs unknown, $not_low scan controls not low, $(basename "$NETLIST")"

# Every flop left unknown must be one of the explained registers
python3 "$TESTS/unknown_flops.py" --log "$OUT/sim.log" --explained "$TESTS/unknown_flops.txt" \
  || fail "unknown flops beyond the explained list, $(basename "$NETLIST")"
echo "FOUR_STATE PASS $known control outputs known, $(basename "$NETLIST")"
