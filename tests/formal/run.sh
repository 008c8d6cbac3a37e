#!/bin/bash
set -euo pipefail

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${FORMAL_OUT:-$root/build/formal}
mkdir -p "$out"
out=$(cd "$out" && pwd)
export FORMAL_GENERATED=$out/generated

# PROOFS
# Name, sby file, task, expected verdict and time limit in seconds. REACHED is a cover run that
# reaches every cover statement, and FAIL a control that must give a counterexample.
proofs=(
  "decoder_truncated   decoder_truncated.sby  -        PASS     600"
  "decoder_miter       decoder_miter.sby      mutant   PASS     600"
  "decoder_control     decoder_miter.sby      control  FAIL     600"
  "builder_stage       builder_stage.sby      -        PASS     600"
  "lane_front_cover    lane_front.sby         cover    REACHED  1800"
  "lane_front_control  lane_front.sby         control  FAIL     1800"
  "lane_front          lane_front.sby         prove    PASS     7200"
)

# Proofs named on the command line run alone.
selected=()
for name in "$@"; do
  found=0
  for proof in "${proofs[@]}"; do
    read -r proof_name _ <<< "$proof"
    if [ "$proof_name" = "$name" ]; then
      selected+=("$proof")
      found=1
    fi
  done
  if [ $found -eq 0 ]; then
    echo "FORMAL FAIL: no proof named $name"
    exit 1
  fi
done
if [ $# -eq 0 ]; then
  selected=("${proofs[@]}")
fi

# TOOLS
for tool in yosys sby yosys-smtbmc yosys-abc yices-smt2 python3 timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FORMAL FAIL: $tool not found"
    exit 1
  fi
done

# GENERATED SOURCES
# The mutants and the clock-enable rewrites are made from the repository's RTL. Each edit names its
# line and text, so a change to the RTL stops the run here instead of proving another design.
rm -rf "$FORMAL_GENERATED"
derive() {
  if ! python3 "$here/derive.py" "$@"; then
    echo "FORMAL FAIL: could not derive $2"
    exit 1
  fi
}

decoder=$root/rtl/lane/dse_symbol_decoder.sv
derive "$decoder" "$FORMAL_GENERATED/decoder_long_distance.sv" \
  --edit 2 "module dse_symbol_decoder" "module dse_symbol_decoder_mutant" \
  --edit 69 "!stall && !truncated" "!stall && 1'b1"
derive "$decoder" "$FORMAL_GENERATED/decoder_step_ok.sv" \
  --edit 2 "module dse_symbol_decoder" "module dse_symbol_decoder_mutant" \
  --edit 68 "!stall && !truncated" "!stall && 1'b1" \
  --edit 69 "!stall && !truncated" "!stall && 1'b1"

# The rewrites match the gates only while scan_en is low.
derive "$root/rtl/lane/dse_code_lengths.sv" "$FORMAL_GENERATED/dse_code_lengths.sv" \
  --expect 464 ".enable     (code_load)," \
  --expect 465 ".test_enable(scan_en)," \
  --edit 469 "always_ff @(posedge code_clock) begin" "always_ff @(posedge clk) if (code_load) begin"
derive "$root/rtl/lane/dse_table_builder.sv" "$FORMAL_GENERATED/dse_table_builder.sv" \
  --expect 99 ".enable     (limits_load)," \
  --expect 100 ".test_enable(scan_en)," \
  --expect 262 ".enable     (sort_load)," \
  --expect 263 ".test_enable(scan_en)," \
  --edit 105 "always_ff @(posedge limits_clock) begin" "always_ff @(posedge clk) if (limits_load) begin" \
  --edit 267 "always_ff @(posedge sort_clock) begin" "always_ff @(posedge clk) if (sort_load) begin"
derive "$root/rtl/lane/dse_input_fifo.sv" "$FORMAL_GENERATED/dse_input_fifo.sv" \
  --expect 100 ".enable     (store && write_select[index])," \
  --expect 101 ".test_enable(scan_en)," \
  --edit 105 "always_ff @(posedge entry_clock[index]) begin" "always_ff @(posedge clk) begin" \
  --edit 106 "entry[index] <= capture_word;" "if (store && write_select[index]) entry[index] <= capture_word;"

# FORMAL_SOURCES_ONLY=1 stops here, after the derivations, so that a quick run shows whether the
# line edits still match the RTL.
if [ "${FORMAL_SOURCES_ONLY:-0}" = 1 ]; then
  echo "FORMAL SOURCES: $(find "$FORMAL_GENERATED" -name '*.sv' | wc -l) derived from the RTL"
  exit 0
fi

# RUNS
# The verdict is read from the status file and the log, never from the exit code alone, so an
# error or a timeout can only count as a failure.
failures=0
for proof in "${selected[@]}"; do
  read -r name file task expected limit <<< "$proof"
  work=$out/$name
  arguments=(-f -j 1 -d "$work" "$file")
  if [ "$task" != "-" ]; then
    arguments+=("$task")
  fi

  start=$SECONDS
  rc=0
  (cd "$here" && timeout --kill-after=60 "$limit" sby "${arguments[@]}") > "$out/$name.log" 2>&1 || rc=$?
  seconds=$((SECONDS - start))

  if [ $rc -eq 124 ] || [ $rc -eq 137 ]; then
    verdict=TIMEOUT
  elif [ -f "$work/status" ]; then
    verdict=$(awk '{ print $1; exit }' "$work/status")
  else
    verdict=ERROR
  fi

  result=wrong
  case $expected in
    PASS)
      if [ "$verdict" = PASS ] && [ $rc -eq 0 ]; then
        result=ok
      fi
      ;;
    REACHED)
      if [ "$verdict" = PASS ] && [ $rc -eq 0 ] && grep -q "reached cover statement" "$work/logfile.txt" \
         && ! grep -q "unreached cover statement" "$work/logfile.txt"; then
        verdict=REACHED
        result=ok
      fi
      ;;
    FAIL)
      if [ "$verdict" = FAIL ] && grep -q "failed assertion" "$work/logfile.txt"; then
        result=ok
      fi
      ;;
  esac

  detail=$(grep -E "(failed assertion|reached cover statement) .* step [0-9]+$" "$work/logfile.txt" 2>/dev/null \
           | grep -oE "[0-9]+$" | paste -sd, - || true)
  if [ -n "$detail" ]; then
    detail="at step $detail"
  fi
  printf '%-20s %-8s expected %-8s %5d s  %-5s %s\n' "$name" "$verdict" "$expected" "$seconds" "$result" "$detail"
  if [ $result != ok ]; then
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "FORMAL FAIL: $failures of ${#selected[@]} proofs gave the wrong verdict, logs in $out"
  exit 1
fi
echo "FORMAL PASS: ${#selected[@]} proofs, logs in $out"
