#!/bin/sh
# The shift toggle check must fail on a run with idle flops and on files it cannot read, and pass a good run.
set -e
cd "$(dirname "$0")/.."
CASE=tests/cases/shift_toggle
LOG=build/shift/test/check.log
mkdir -p build/shift/test

check() {
  python3 scripts/shift_toggle_rate.py $CASE/chain.v --scope bench/dut "$@" > $LOG 2>&1
}

expect_fail() {
  what=$1
  shift
  if check "$@"; then
    cat $LOG
    echo "FAIL: the check passed $what"
    exit 1
  fi
  cat $LOG
}

expect_lines() {
  for line in "$@"; do
    grep -qF "$line" $LOG || { echo "FAIL: no '$line'"; exit 1; }
  done
}

# Half the flops idle
expect_fail "a run where two of four flops hardly toggle" --saif $CASE/idle.saif
expect_lines "mean      29.50% over 4 flops" "below     2 flops under 50%, 1 never toggle" \
  "SHIFT TOGGLE FAIL: mean 29.50% under 50%"

# Unreadable inputs
expect_fail "a SAIF with an unparsed line" --saif $CASE/broken.saif
expect_lines "broken.saif line 17: cannot read a NET entry of dut" "SHIFT TOGGLE FAIL"
expect_fail "a missing SAIF" --saif $CASE/missing.saif
expect_lines "cannot read the activity $CASE/missing.saif" "SHIFT TOGGLE FAIL"
expect_fail "a netlist without flops" --saif $CASE/good.saif --flops '^LATCH'
expect_lines "no flop in shift_small" "SHIFT TOGGLE FAIL"

# Good run
if ! check --saif $CASE/good.saif; then
  cat $LOG
  echo "FAIL: the check failed a run with every flop over 50%"
  exit 1
fi
cat $LOG
expect_lines "lowest    52.00% at bench/dut/u_core.state[2]\$_DFF_P_" "highest   70.00% at bench/dut/u_core.state[3]\$_DFF_P_" \
  "SHIFT TOGGLE PASS: mean 59.50%"
echo "PASS: the check failed the idle run and the unreadable files, and passed the good run, as it must"
