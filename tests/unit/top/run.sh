#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
# Behavioural stand-ins, kept in the build folder and written by hand:
#   icg_model.sv  ICGx1_ASAP7_75t_R as a latch on the low phase and an AND
#   dse_lane.sv   16-word input FIFO with in_ready at 8 free, one word per cycle into a byte
#                 queue (4096 bytes, byte_limit), bytes out unchanged two per beat under
#                 LANE_CREDITS credits, terminal beat with code 3 when the tag is 0xE_;
#                 window words 1 to 9 read back what was written, word 0 is LANE_INFO,
#                 0x28 and up answer ERROR, answers 1 to 4 cycles late
#   dse_scan.sv   six register stages, flags are the low nibble of each kept byte;
#                 window words 0 to 9 read back what was written
STANDIN=${STANDIN:-$ROOT/build/rtl-top/standin}
OUT=${OUT:-$ROOT/build/rtl-top/sim}
mkdir -p "$OUT"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ps/1ps -j 2 --output-split-cfuncs 0 \
  --top-module tb_dse_top -Mdir "$OUT/obj" $VFLAGS \
  "$ROOT/rtl/common/dse_pkg.sv" "$ROOT/rtl/common/dse_clock_gate.sv" \
  "$ROOT/rtl/common/dse_sync.sv" "$ROOT/rtl/common/dse_reset_sync.sv" \
  "$STANDIN/icg_model.sv" "$STANDIN/dse_lane.sv" "$STANDIN/dse_scan.sv" \
  "${RTL_TOP:-$ROOT/rtl/top}"/*.sv "$ROOT/tests/unit/top/tb_dse_top.sv" > "$OUT/build.log" 2>&1 \
  || { tail -30 "$OUT/build.log"; exit 1; }
"$OUT/obj/Vtb_dse_top" +verilator+rand+reset+2 +verilator+seed+${SEED:-1} "$@"
