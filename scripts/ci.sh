#!/usr/bin/env bash
# Continuous-integration steps; each runs even if an earlier one failed, and the last line counts them
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-8}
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

# signoff's verdict line decides; PARTIAL is the best an --only or --early run can give
signoff_step() {
  local log=build/ci/$1.log
  shift
  mkdir -p build/ci
  signoff run "$@" -j "$jobs" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "$log"
  tail -n 1 "$log"
  [ $status -eq 0 ] && tail -n 1 "$log" | grep -q '^SIGNOFF \(PARTIAL\|PASS\)'
}

# Function: lock, design, bench, coverage and mutants of both levels
step "signoff function vrf_quadrant" signoff_step quadrant_function signoff/vrf_quadrant.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_quadrant_function
step "signoff function vrf_top" signoff_step top_function signoff/vrf_top.toml \
  --only lock,design,bench,coverage,mutants --out build/signoff/ci_top_function

# The bench at the other supported ALU latencies and collector sizes, outside sign-off
for latency in 7 9 10; do
  step "bench at ALU latency $latency" tb/run_bench.sh -l $latency
done

# At one entry the issue rate misses the requirement's one op every two cycles, a miss listed in
# signoff/pending. The step fails on any other failure, and once the rate passes while still listed.
one_entry_bench() {
  tb/run_bench.sh -D VRF_COLLECTOR_ENTRIES=1 -b build/tb_one_entry
  python3 scripts/bench_misses.py build/tb_one_entry/latency_default_VRF_COLLECTOR_ENTRIES_1 12 issue_rate_one_entry \
    'issue rate [0-9.]+% below 50\.0%' 'burst: [0-9]+ ops over [0-9]+ cycles below the threshold, under 50\.0%'
}
step "bench at one collector entry" one_entry_bench

# Flow through global placement of the partition, and the top's synthesis
step "synthesis and placement of vrf_quadrant" make place-quadrant
step "synthesis of vrf_top" make synth-top

# Constraints and taps before routing
step "signoff early vrf_quadrant" signoff_step quadrant_early signoff/vrf_quadrant.toml \
  --early build/vrf_quadrant/place.odb --out build/signoff/ci_quadrant_early
step "signoff early vrf_top" signoff_step top_early signoff/vrf_top.toml \
  --early build/vrf_top/synth.v --out build/signoff/ci_top_early

# Floorplan and scan targets, and the project's own checks on bad inputs
step "floorplan and scan targets" make check-floorplan
step "own checks fail on bad inputs" bash tests/run_own_check_tests.sh

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
