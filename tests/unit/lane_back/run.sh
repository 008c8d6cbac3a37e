#!/bin/sh
# Build the lane output half testbench with Verilator and run every case.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/unit/lane_back}
mkdir -p "$build"
python3 "$root/tests/unit/lane_back/make_cases.py" "$build/cases"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${JOBS:-4} \
  --top-module lane_back_tb -Mdir "$build/obj" -o lane_back_tb \
  "$root/rtl/common/dse_pkg.sv" "$root/rtl/common/dse_clock_gate.sv" "$root/rtl/common/dse_sram_256x128.sv" \
  "$root/rtl/models/fakeram_256x128.sv" "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$root"/rtl/lane/dse_rotator.sv "$root"/rtl/lane/dse_checksum.sv "$root"/rtl/lane/dse_lane_back_fifo.sv \
  "$root"/rtl/lane/dse_history.sv "$root"/rtl/lane/dse_copy_engine.sv "$root"/rtl/lane/dse_rob.sv \
  "$root"/rtl/lane/dse_lane_output.sv "$root"/rtl/lane/dse_lane_regs.sv "$root"/rtl/lane/dse_lane_back.sv \
  "$root/tests/unit/lane_back/lane_back_tb.sv" > "$build/build.log" 2>&1
status=0
run() {
  name=$1
  shift
  if "$build/obj/lane_back_tb" +dir="$build/cases/$name" "$@" > "$build/$name$*.log" 2>&1 && grep -qx PASS "$build/$name$*.log" \
      && ! grep -q -e '^%Error' -e 'Assertion failed' "$build/$name$*.log"; then
    echo "PASS $name $*"
  else
    echo "FAIL $name $* (see $build/$name$*.log)"
    status=1
  fi
}
for name in literals bodies errors trailer random members; do
  run $name +gap=0
  run $name +gap=40 +seed=3
done

# Single bodies fed without gaps must keep the link busy.
for name in distance_one runs conflict long_copies far in_flight text dense; do
  run $name +gap=0 +min_rate=1.99
  run $name +gap=40 +seed=3
done
run bodies +gap=10 +starve=1 +seed=5
run text +gap=20 +starve=1 +seed=7

# Bodies that close only after the link has sent their last byte.
for name in bodies errors trailer members; do
  run $name +gap=0 +close_delay=12
  run $name +gap=30 +close_delay=9 +seed=11
done
exit $status
