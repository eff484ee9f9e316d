#!/usr/bin/env bash
# The scan shift simulation must pass the small netlists and fail a broken link and a doubly driven scan_out.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/scan_small
work=build/scan_sim/tests/shift
rm -rf "$work"
mkdir -p "$work"

simulate() {
  local name=$1
  local top=$2
  timeout 300 scripts/scan_shift_sim.sh -t "$top" -q $cases/vrf_quadrant.v -c $cases/top_chains.json \
    -C $cases/quadrant_chains.json -w "$work/$name" -T 120 > "$work/$name.log" 2>&1
  local status=$?
  cat "$work/$name.log"
  return $status
}

expect() {
  local log=$1
  shift
  for message in "$@"; do
    grep -qF "$message" "$log" || { echo "FAIL: no '$message' in $log"; exit 1; }
  done
}

if ! simulate good $cases/vrf_top.v; then
  echo "FAIL: the simulation did not pass the good small netlists"
  exit 1
fi
expect "$work/good.log" "SCAN SIM PASS"

# Broken link: the last flop of chain 6 takes its scan input from the partition, past the flop before it
sed 's/\.SI(\\u_command6\.row_n\[0\] ));/.SI(scan_link_6));/' $cases/vrf_top.v > "$work/broken_link.v"
cmp -s $cases/vrf_top.v "$work/broken_link.v" && { echo "FAIL: could not break the link"; exit 1; }
if simulate broken_link "$work/broken_link.v"; then
  echo "FAIL: the simulation passed a broken chain link"
  exit 1
fi
expect "$work/broken_link.log" "ERROR: chain 6 unload bit" "ERROR: chain 6 flush bit" "SCAN SIM FAIL"
grep -E '^ +[0-9]+ ' "$work/broken_link.log" | awk '$1 != 6 && ($5 + $7 + $11 + $13) > 0 { bad = 1 } END { exit bad }' \
  || { echo "FAIL: mismatches on chains other than chain 6"; exit 1; }

# A tie cell left on scan_out[3] besides the chain's buffer
sed 's/^endmodule/ TIELOx1_ASAP7_75t_L stale_tie (.L(scan_out[3]));\nendmodule/' $cases/vrf_top.v > "$work/double_driver.v"
if simulate double_driver "$work/double_driver.v"; then
  echo "FAIL: the simulation passed a doubly driven scan_out"
  exit 1
fi
expect "$work/double_driver.log" "ERROR: vrf_top port scan_out[3] has 2 drivers: scan_out_buffer_3.Y, stale_tie.L" \
  "SCAN SIM FAIL"

echo "PASS: the simulation failed on the broken link and the doubly driven port, as it must"
