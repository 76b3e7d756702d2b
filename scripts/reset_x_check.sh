#!/usr/bin/env bash
# Four-state reset check of the chip in Icarus Verilog, from the repository root
# Usage: scripts/reset_x_check.sh [+no_reset]
set -euo pipefail

BUILD=${BUILD:-build/reset_x}
RTL=${RTL:-$(echo rtl/*.sv)}
EDI_RTL=${EDI_RTL:-$(echo rtl/edi/*.sv)}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$KIT/sg13g2_sram/verilog

mkdir -p "$BUILD"
rm -f "$BUILD/dei_edi.v" "$BUILD/reset_x.vvp"

# partition through the synthesis front end
# Icarus cannot index the outer dimension of a packed array with a variable and then select inside it
# (line_store, direction_select). We take dei_edi as elaborated by read_slang after proc only, with no
# optimisation, so its registers, resets and memories stay as written and every if becomes a four-state mux.
yosys -q -l "$BUILD/yosys.log" -p "
  read_verilog -lib -DFUNCTIONAL $SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  read_slang $EDI_RTL --top dei_edi
  hierarchy -top dei_edi
  proc
  write_verilog -noattr $BUILD/dei_edi.v
" || { echo "reset_x: FAIL, partition conversion failed (see $BUILD/yosys.log)"; exit 1; }

# compile
# The bench goes first, so its timescale also covers the RTL files, which carry none.
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$BUILD/reset_x.vvp" \
  tests/reset_x_tb.sv $RTL "$BUILD/dei_edi.v" \
  "$KIT/sg13g2_io/verilog/sg13g2_io.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$SRAM/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$BUILD/iverilog.log" 2>&1 || {
    grep -i "error" "$BUILD/iverilog.log" | head -20
    echo "reset_x: FAIL, compile failed (see $BUILD/iverilog.log)"
    exit 1
  }

# simulate
status=0
vvp -n "$BUILD/reset_x.vvp" "$@" > "$BUILD/sim.log" 2>&1 || status=$?
grep "^reset_x:\|ERROR\|Error" "$BUILD/sim.log" || true

if [ "$status" -ne 0 ] || ! grep -q "^reset_x: PASS" "$BUILD/sim.log"; then
  echo "reset_x: FAIL (vvp exit $status, log $BUILD/sim.log)"
  exit 1
fi
