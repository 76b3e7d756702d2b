#!/usr/bin/env bash
# Bench runs at line widths of 8 modulo 128, with the history controller's access trace, from the repository root
# Usage: scripts/history_runs.sh SOURCE_ROOT (a tree with rtl/, rtl/edi/ and tb/) [TEST ...]
set -euo pipefail

SOURCE=${1:?source root}
shift
TESTS=("$@")
[ ${#TESTS[@]} -gt 0 ] || TESTS=(width_264 width_648 width_1032 width_1416 width_1800)
BUILD=${BUILD:-build/history_runs}
THREADS=${THREADS:-4}

fail() {
  echo "history_runs: FAIL, $*"
  exit 1
}

source scripts/kit_models.sh
SOURCES=($(ls "$SOURCE"/rtl/edi/*.sv | sort) $(ls "$SOURCE"/rtl/*.sv | sort) "$SOURCE/tb/almere_dei_tb.sv" tests/history_trace.sv)
for file in "$LIBERTY" "${MODELS[@]}" "${SOURCES[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
rm -rf "$BUILD"
mkdir -p "$BUILD"

# models of the kit cells that the RTL instantiates
yosys -q -l "$BUILD/yosys.log" -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $BUILD/cells.v" \
  > /dev/null || fail "read_liberty (see $BUILD/yosys.log)"
MODELS+=("$BUILD/cells.v")

# the bench as sign-off builds it, with the trace bound into the history controller
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$BUILD/obj" --cc --main --exe --prefix Vbench --top-module almere_dei_tb \
  -o bench --x-initial unique --x-assign unique -I"$SOURCE/tb" -I"$SOURCE/rtl/edi" -I"$SOURCE/rtl" \
  "${MODELS[@]}" "${SOURCES[@]}" > "$BUILD/build.log" 2>&1 || fail "verilator (see $BUILD/build.log)"
make -s -C "$BUILD/obj" -f Vbench.mk -j "$THREADS" OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$BUILD/build.log" 2>&1 \
  || fail "C++ build (see $BUILD/build.log)"

failed=0
for test in "${TESTS[@]}"; do
  log=$BUILD/$test.log
  "$BUILD/obj/bench" +verilator+seed+1 +test=$test +period_ns=11.4286 > "$log" 2>&1 || true
  grep -h "^case \|^CHECK pixels" "$log" || true
  grep -h -m 3 "Error\|BENCH FAIL" "$log" || true
  if [ "$(tail -n 20 "$log" | grep -c '^BENCH PASS$')" = 1 ] && ! grep -q "%Error\|BENCH FAIL" "$log"; then
    echo "RUN $test PASS"
  else
    echo "RUN $test FAIL"
    failed=1
  fi
done
grep -h "^TRACE" "$BUILD/${TESTS[0]}.log" || echo "history_runs: no trace in ${TESTS[0]}"
[ $failed = 0 ] && echo "history_runs: PASS" || { echo "history_runs: FAIL"; exit 1; }
