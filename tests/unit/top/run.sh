#!/bin/sh
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
# The lanes, the scan partition and the kit's clock gate are behavioural stand-ins from standin/.
STANDIN=${STANDIN:-$ROOT/tests/unit/top/standin}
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
