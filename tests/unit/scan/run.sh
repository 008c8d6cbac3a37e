#!/bin/sh
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-$root/build/rtl-scan/unit/scan}
seed=${SEED:-1}
cycles=${CYCLES:-20000}

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_dse_scan -Mdir "$out" -o tb_dse_scan \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root"/rtl/models/fakeram7_64x28.sv "$root"/rtl/models/fakeram_256x128.sv \
  "$root"/rtl/common/dse_clock_gate.sv "$root"/rtl/common/dse_sram_64x28.sv "$root"/rtl/common/dse_sram_256x128.sv \
  "$root"/rtl/scan/dse_automaton.sv "$root"/rtl/scan/dse_scan_regs.sv "$root"/rtl/scan/dse_scan.sv \
  "$root"/tests/unit/scan/tb_dse_scan.sv > "$out.build.log" 2>&1 || { tail -40 "$out.build.log"; exit 1; }

"$out/tb_dse_scan" +seed="$seed" +cycles="$cycles" | tee "$out.log"
grep -q '^PASS' "$out.log"
