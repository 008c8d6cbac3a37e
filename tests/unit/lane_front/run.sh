#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD:-$root/build/rtl-lane-front}
seed=${SEED:-1}
mkdir -p "$build"

cat > "$build/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

if [ ! -x "$build/obj/Vtb_lane_front" ] || [ -n "$REBUILD" ]; then
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j ${JOBS:-4} --assert \
    --top-module tb_lane_front -Mdir "$build/obj" \
    "$root/rtl/common/dse_pkg.sv" "$root/rtl/lane/dse_deflate_pkg.sv" \
    "$root/rtl/common/dse_clock_gate.sv" "$root/rtl/common/dse_sram_256x64.sv" \
    "$root/rtl/models/fakeram_256x64.sv" "$build/icg_model.v" \
    "$root/rtl/lane/dse_input_fifo.sv" "$root/rtl/lane/dse_bit_window.sv" \
    "$root/rtl/lane/dse_fixed_decoder.sv" "$root/rtl/lane/dse_code_lengths.sv" \
    "$root/rtl/lane/dse_table_builder.sv" "$root/rtl/lane/dse_symbol_decoder.sv" \
    "$root/rtl/lane/dse_token_stage.sv" "$root/rtl/lane/dse_block_parser.sv" \
    "$root/rtl/lane/dse_lane_front.sv" "$here/tb_lane_front.sv" > "$build/verilator.log" 2>&1 \
    || { tail -30 "$build/verilator.log"; echo FAIL build; exit 1; }
fi

run=$build/seed$seed
mkdir -p "$run"
python3 "$here/cases.py" generate "$run" "$seed"
bodies=$(python3 -c "import json,sys; print(len(json.load(open(sys.argv[1]))))" "$run/expected.json")
status=0
for setting in "0 0" "30 0" "85 0" "0 40" "40 60"; do
  set -- $setting
  "$build/obj/Vtb_lane_front" +seed=$seed +idle=$1 +block=$2 +bodies=$bodies \
    +words="$run/words.txt" +tokens="$run/tokens.txt" > "$run/sim.log" 2>&1 || true
  tail -1 "$run/sim.log"
  echo "idle $1% tok_ready low $2%"
  python3 "$here/cases.py" check "$run" ${RATE:+rate} || status=1
done
exit $status
