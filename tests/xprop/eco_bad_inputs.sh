#!/bin/bash
set -u
SOURCE=$1
WORK=$2
mkdir -p "$WORK"
REGS=$SOURCE/rtl/lane/dse_lane_regs.sv
status=0

# Each copy of the patched lane registers carries one fault, and the simulation must fail on it.
expect_fail() {
  local name=$1 file=$2
  if cmp -s "$file" "$REGS"; then
    echo "FAIL $name: the copy does not differ from the patched registers"
    status=1
  elif XPROP_OUT=$WORK/$name bash "$SOURCE/tests/xprop/run.sh" "$file" > "$WORK/$name.log" 2>&1; then
    echo "FAIL $name: the simulation passed"
    status=1
  else
    echo "pass $name: $(grep -m 1 -E '^XPROP (MISS|FAIL)' "$WORK/$name.log")"
  fi
}

# WINDOW VERSION
mkdir -p "$WORK/version"
sed "s/16'h0002, 8'(LANE_CREDITS)/16'h0001, 8'(LANE_CREDITS)/" "$REGS" > "$WORK/version/dse_lane_regs.sv"
expect_fail version "$WORK/version/dse_lane_regs.sv"

# LIMIT WITHOUT RESET
mkdir -p "$WORK/limit_reset"
sed "/ratio_limit <= '0;/d" "$REGS" > "$WORK/limit_reset/dse_lane_regs.sv"
expect_fail limit_reset "$WORK/limit_reset/dse_lane_regs.sv"

if [ $status -eq 0 ]; then
  echo "xprop bad inputs: every fault failed the simulation"
else
  echo "xprop bad inputs: FAIL"
fi
exit $status
