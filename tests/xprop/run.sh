#!/bin/bash
set -u
cd "$(dirname "$0")/../.."

OUT=${XPROP_OUT:-build/xprop}
mkdir -p "$OUT"
CELLS="$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# RTL file list of the design. A file given as an argument stands in for the RTL file of its name.
declare -A STAND_IN
for file in "$@"; do
  STAND_IN[$(basename "$file")]=$file
done
FILES=()
for file in $(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
  FILES+=("${STAND_IN[$(basename "$file")]:-$file}")
done

# Icarus has no concurrent assertions, so they are left out.
if ! iverilog -g2012 -gsupported-assertions -o "$OUT/xprop.vvp" -s dse_xprop_tb \
     rtl/models/*.sv "$CELLS" "${FILES[@]}" tests/xprop/dse_xprop_tb.sv > "$OUT/compile.log" 2>&1; then
  grep -E "error|sorry|assert" "$OUT/compile.log" | grep -v -e "constant selects" -e "ifnone" \
    -e "cannot be synthesized" | sort -u
  echo "XPROP FAIL: Icarus did not compile the design, see $OUT/compile.log"
  exit 1
fi

timeout 1200 vvp -n "$OUT/xprop.vvp" > "$OUT/run.log" 2>&1
status=$?
grep -E "^XPROP" "$OUT/run.log"
if [ $status -ne 0 ] || [ "$(grep -E '^XPROP (PASS|FAIL)' "$OUT/run.log" | tail -1)" != "XPROP PASS" ]; then
  echo "XPROP FAIL: see $OUT/run.log"
  exit 1
fi
