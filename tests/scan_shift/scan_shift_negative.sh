#!/bin/bash
# ============================================================================
# scan_shift_negative.sh
# Scan shift check run on a netlist with one fault
# ============================================================================

set -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=${NETLIST:-$ROOT/build/flow/edec/6_final.v}
FAULT=${SCAN_FAULT:-swap}
OUT=${SCAN_FAULT_OUT:-$ROOT/build/gate_sim/scan_fault_$FAULT}
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM

fail() {
  echo "SCAN_SHIFT_NEGATIVE FAIL $*"
  exit 1
}

# The stage of the check that must catch each fault
case $FAULT in
  swap | cut) stage=trace ;;
  clock-gate) stage=simulation ;;
  *)          fail "no fault named $FAULT" ;;
esac

# ----------------------------------------------------------------------------
# Faulty netlist
# ----------------------------------------------------------------------------
[ -s "$NETLIST" ] || fail "no netlist at $NETLIST"
rm -rf "$OUT"
mkdir -p "$OUT"
python3 "$ROOT/tests/scan_shift/break_chain.py" \
  --netlist     "$NETLIST" \
  --liberty-dir "$LIBERTY" \
  --fault       "$FAULT" \
  --out         "$OUT/netlist.v" \
  || fail "no faulty netlist made"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
NETLIST=$OUT/netlist.v SCAN_SHIFT_OUT=$OUT/run "$ROOT/scripts/scan_shift.sh" 2>&1 | tee "$OUT/scan_shift.log"
status=$?
verdict=$(tail -n 1 "$OUT/scan_shift.log")
[ $status -ne 0 ] || fail "the check passed the faulty netlist"
[[ $verdict == "SCAN_SHIFT FAIL $stage"* ]] || fail "the check failed for another reason: $verdict"
echo "SCAN_SHIFT_NEGATIVE PASS fault $FAULT caught by the $stage"
