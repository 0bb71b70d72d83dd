#!/bin/bash
# ============================================================================
# read_latency.sh
# Read latency bank by bank, RTL against the final netlist
# ============================================================================

set -o pipefail

ROOT=$(cd "$(dirname "$0")/.." && pwd)
NETLIST=${NETLIST:-$ROOT/build/flow/edec/6_final.v}
OUT=${READ_LATENCY_OUT:-$ROOT/build/gate_sim/read_latency}
SIM_SECONDS=${READ_LATENCY_SECONDS:-600}
JOBS=${GATE_SIM_JOBS:-4}
TESTS=$ROOT/tests/gate_sim
LIBERTY=$FLOW_HOME/platforms/asap7/lib/NLDM
SRAM_MODEL=$ROOT/tests/four_state/fakeram7_256x256.v

fail() {
  echo "READ_LATENCY FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
[ -s "$NETLIST" ] || fail "no netlist at $NETLIST"
command -v verilator > /dev/null || fail "no verilator"
rm -rf "$OUT"
mkdir -p "$OUT/rtl" "$OUT/netlist"
echo "READ_LATENCY netlist $NETLIST"

mapfile -t RTL_FILES < <(cd "$ROOT" && python3 -c \
  'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t BENCH_FILES < <(cd "$ROOT" && python3 -c \
  'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#RTL_FILES[@]} -gt 0 ] && [ ${#BENCH_FILES[@]} -gt 0 ] || fail "no sources in design.json"
RTL_FILES=("${RTL_FILES[@]/#/$ROOT/}")
BENCH_FILES=("${BENCH_FILES[@]/#/$ROOT/}")

# The latency run as the bench lists it, at the core clock's period
read -r -a LATENCY_ARGS < <(cd "$ROOT" && python3 -c '
import json
design = json.load(open("design.json"))
runs = [run for run in design["bench"]["plusargs"] if "+test=latency" in run.split()]
print(runs[0] if runs else "", "+period_ns=%g" % design["clocks"][0]["period_ns"])')
[[ ${LATENCY_ARGS[0]} == +test=latency ]] || fail "no latency run in design.json"

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
# Kit cells of both the RTL and the netlist come from Liberty, and both runs
# use the same SRAM model.
python3 "$TESTS/verilator_models.py" \
  --sources     "${RTL_FILES[@]}" \
  --liberty-dir "$LIBERTY" \
  --cells-out   "$OUT/rtl/cells.v" \
  > "$OUT/rtl/models.log" 2>&1 \
  || { cat "$OUT/rtl/models.log"; fail "RTL cell models"; }

python3 "$TESTS/verilator_models.py" \
  --sources     "$NETLIST" \
  --liberty-dir "$LIBERTY" \
  --cells-out   "$OUT/netlist/cells.v" \
  --netlist     "$NETLIST" \
  --netlist-out "$OUT/netlist/edec_netlist.v" \
  --wrapper-out "$OUT/netlist/edec_ports.v" \
  > "$OUT/netlist/models.log" 2>&1 \
  || { cat "$OUT/netlist/models.log"; fail "netlist cell models"; }

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
VERILATOR_FLAGS=(
  --binary --timing --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN
  --x-initial unique --x-assign unique
  --top-module edec_tb
  -j "$JOBS" --build-jobs "$JOBS"
  --output-split 20000 --output-split-cfuncs 2000
  -CFLAGS -O1
)

# build_and_run(name, sources...)
build_and_run() {
  local name=$1
  shift
  local start=$SECONDS
  verilator "${VERILATOR_FLAGS[@]}" --Mdir "$OUT/$name/obj" -o bench \
    "$SRAM_MODEL" "$OUT/$name/cells.v" "$@" "${BENCH_FILES[@]}" \
    > "$OUT/$name/build.log" 2>&1 \
    || { tail -20 "$OUT/$name/build.log"; fail "$name build"; }
  echo "READ_LATENCY $name built in $((SECONDS - start)) s"

  start=$SECONDS
  (cd "$ROOT" && timeout "$SIM_SECONDS" "$OUT/$name/obj/bench" \
     +verilator+rand+reset+2 +verilator+seed+1 "${LATENCY_ARGS[@]}") \
    > "$OUT/$name/sim.log" 2>&1
  local status=$?
  echo "READ_LATENCY $name ran in $((SECONDS - start)) s"
  [ $status -eq 124 ] && fail "$name timeout after $SIM_SECONDS s"
  [ $status -eq 0 ]   || { tail -20 "$OUT/$name/sim.log"; fail "$name simulator exit $status"; }
}

build_and_run rtl "${RTL_FILES[@]}"
build_and_run netlist "$OUT/netlist/edec_ports.v" "$OUT/netlist/edec_netlist.v"

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
python3 "$TESTS/latency_tables.py" --rtl-log "$OUT/rtl/sim.log" --netlist-log "$OUT/netlist/sim.log"
