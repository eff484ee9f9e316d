#!/usr/bin/env bash
# Both levels from a clean checkout to GDS, then sign-off and the project's own checks.
# Every step runs even if an earlier one failed; only SIGNOFF PASS counts as a pass.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${SIGNOFF_JOBS:-8}
log_dir=build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  local started=$SECONDS
  if "$@"; then
    echo "--- $name: pass ($((SECONDS - started)) s)"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL ($((SECONDS - started)) s)"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

signoff_level() {
  local config=$1 variant=$2
  local log=$log_dir/$(basename "$config" .toml)-$variant.log
  signoff run "$config" -D variant="$variant" -j "$jobs" > "$log" 2>&1
  grep -E '^(FAIL|ERROR|OPEN) ' "$log"
  tail -n 1 "$log"
  tail -n 1 "$log" | grep -q '^SIGNOFF PASS'
}

# Layout
step "partition to GDS" make route-quadrant
step "top to GDS" make route-top bumps-top

# Sign-off; the partition's runs feed the top's levels check
for variant in func shift; do
  step "signoff vrf_quadrant $variant" signoff_level signoff/vrf_quadrant.toml $variant
done
for variant in func shift; do
  step "signoff vrf_top $variant" signoff_level signoff/vrf_top.toml $variant
done

# The project's own checks
step "floorplan and scan targets" make check-floorplan
step "SLVT share, hold buffers and utilization" python3 scripts/layout_metrics.py
step "flat timing" python3 scripts/flat_timing.py
step "shift clock arrivals" python3 scripts/clock_arrivals.py
step "shift toggle rate of the partition" python3 scripts/shift_toggle_rate.py build/vrf_quadrant/final.v
step "clock skew, insertion delay and tree slew" python3 scripts/clock_tree.py
step "four-state reset simulation" python3 scripts/four_state.py
step "scan chain description" python3 scripts/scan_chain_description.py build/handoff/scan_chains.csv
step "scan shift simulation" bash scripts/scan_shift_sim.sh
for level in vrf_quadrant vrf_top; do
  for variant in func shift; do
    step "IR map $level $variant" python3 scripts/ir_maps.py $level $variant
  done
done

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
