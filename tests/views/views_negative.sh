#!/bin/bash
# ============================================================================
# views_negative.sh
# View checks run on views with one fault each
# ============================================================================

set -o pipefail

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
FLOW_BUILD=${FLOW_BUILD:-$ROOT/build/flow/edec}
VIEWS_DIR=${VIEWS_DIR:-$FLOW_BUILD/handoff}
CHECK_BUILD=${CHECK_BUILD:-$ROOT/build/checks}
OUT=${VIEWS_NEGATIVE_OUT:-$CHECK_BUILD/views_negative}
PYTHON_EXE=${PYTHON_EXE:-python3}
MAKE=${MAKE:-make}

rm -rf "$OUT"
mkdir -p "$OUT"
failures=0

# negative(fault, view, bad view, make target, expected failing item, make variable)
negative() {
  local fault=$1 view=$2 bad=$3 target=$4 item=$5 variable=$6
  local log=$OUT/$fault.log
  if ! "$PYTHON_EXE" "$ROOT/tests/views/break_view.py" --fault "$fault" --view "$view" --out "$bad" > "$log" 2>&1; then
    echo "VIEWS_NEGATIVE FAIL $fault: no faulty view made, see $log"
    failures=$((failures + 1))
    return
  fi
  "$MAKE" --no-print-directory -C "$ROOT" "$target" FLOW_BUILD="$FLOW_BUILD" VIEWS_DIR="$VIEWS_DIR" \
    CHECK_BUILD="$OUT/$fault" VIEWS_FIGURES="$CHECK_BUILD" CHECK_VIEWS_CORNERS=ss "$variable=$bad" >> "$log" 2>&1
  local status=$?
  local caught
  caught=$(grep -m 1 -E "^FAIL +$item " "$log")
  if [ $status -eq 0 ]; then
    echo "VIEWS_NEGATIVE FAIL $fault: $target passed the faulty view, see $log"
    failures=$((failures + 1))
  elif [ -z "$caught" ]; then
    echo "VIEWS_NEGATIVE FAIL $fault: $target failed, but not on $item, see $log"
    failures=$((failures + 1))
  else
    echo "VIEWS_NEGATIVE PASS $fault caught by $target: $caught"
  fi
}

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------
negative lef-pin     "$VIEWS_DIR/edec.lef"          "$OUT/edec.lef"          check-views-lef   sides  CHECK_VIEWS_LEF
negative sdc-source  "$VIEWS_DIR/edec_func_ss.sdc"  "$OUT/edec_func_ss.sdc"  check-views-sdc   sources CHECK_VIEWS_SDC
negative liberty-arc "$VIEWS_DIR/edec_ss.lib"       "$OUT/edec_ss.lib"       check-views-model setup  CHECK_VIEWS_LIB
negative gds-cell    "$VIEWS_DIR/edec.gds"          "$OUT/edec.gds"          check-views-gds   cells  CHECK_VIEWS_GDS

if [ $failures -ne 0 ]; then
  echo "VIEWS_NEGATIVE FAIL $failures of 4 faults not caught"
  exit 1
fi
echo "VIEWS_NEGATIVE PASS 4 of 4 faults caught"
