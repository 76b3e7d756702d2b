#!/usr/bin/env bash
# Scan shift simulation of the chip and partition netlists in Verilator, from the repository root
# Usage: scripts/scan_shift.sh CHIP_NETLIST EDI_NETLIST
set -euo pipefail

CHIP_NETLIST=${1:?chip netlist}
EDI_NETLIST=${2:?partition netlist}
BUILD=${BUILD:-build/scan_shift}
THREADS=${THREADS:-2}

fail() {
  echo "scan_shift: FAIL, $*"
  exit 1
}

source scripts/kit_models.sh
for file in "$CHIP_NETLIST" "$EDI_NETLIST" "$LIBERTY" "${MODELS[@]}"; do
  [ -s "$file" ] || fail "missing $file"
done
mkdir -p "$BUILD"
rm -rf "$BUILD/obj" "$BUILD/cells.v" "$BUILD/trace.json" "$BUILD/sim.log"

# cell models from Liberty
yosys -q -l "$BUILD/yosys.log" -p "read_liberty -ignore_miss_func $LIBERTY; write_verilog -noattr $BUILD/liberty_cells.v" \
  > /dev/null || fail "read_liberty failed (see $BUILD/yosys.log)"
python3 scripts/scan_shift.py models "$LIBERTY" "$BUILD/liberty_cells.v" "$BUILD/cells.v"

# chains as stitched
python3 scripts/scan_shift.py trace "$CHIP_NETLIST" "$EDI_NETLIST" "$BUILD/trace.json"

# compile
# The SRAM models are read in their FUNCTIONAL form, since Verilator drops the delayed signals of timing checks.
# The C++ is built without optimisation: at this size that takes a third of the time, and the shift runs in seconds.
# The pads' inout pins sit on the chip's input ports, which Verilator reports as ASSIGNIN.
start=$SECONDS
timeout 1800 verilator --binary --timing --build-jobs "$THREADS" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-ASSIGNIN \
  --x-assign unique --x-initial unique --timescale 1ns/1ps -DFUNCTIONAL \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" --top-module scan_shift_tb -Mdir "$BUILD/obj" -o scan_shift \
  tests/scan_shift_tb.sv tests/scan_shift_cells.v "$BUILD/cells.v" \
  "$CHIP_NETLIST" "$EDI_NETLIST" "${MODELS[@]}" \
  > "$BUILD/verilator.log" 2>&1 || { grep -m 20 "%Error" "$BUILD/verilator.log"; fail "compile failed (see $BUILD/verilator.log)"; }
echo "scan_shift: compiled in $((SECONDS - start)) s"

# simulate
# Every register and latch starts at a random value, so only rst_n can give the reset state.
start=$SECONDS
status=0
timeout 600 "$BUILD/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 > "$BUILD/sim.log" 2>&1 || status=$?
echo "scan_shift: simulated in $((SECONDS - start)) s"
grep -m 40 "^chain" "$BUILD/sim.log" || true
[ "$status" -eq 0 ] || fail "simulation exit $status (see $BUILD/sim.log)"

python3 scripts/scan_shift.py check "$BUILD/trace.json" "$BUILD/sim.log"
