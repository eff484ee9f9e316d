#!/bin/sh
# The four-state check must fail on a netlist whose op_ready comes from a flop without reset.
set -e
cd "$(dirname "$0")/.."
LOG=build/four_state/test/check_bad.log
mkdir -p build/four_state/test

if python3 scripts/four_state.py tests/cases/four_state_unreset.v --cycles 16 --timeout 120 \
    --out build/four_state/test > $LOG 2>&1; then
  cat $LOG
  echo "FAIL: the check passed an unreset op_ready"
  exit 1
fi
cat $LOG
for line in "X/Z  op_ready = x" "UNKNOWN op_ready in 16 samples" "ok   texture_ready = 0" "FOUR STATE FAIL"; do
  grep -qF "$line" $LOG || { echo "FAIL: no '$line'"; exit 1; }
done
echo "PASS: the check failed on the unreset op_ready, as it must"
