#!/bin/sh
# The bench-miss gate must pass a build that fails only on the listed miss, and fail on any other
# failure, on a run without its verdict, on a missing pending row and on a wrong run count.
set -e
cd "$(dirname "$0")/.."
CASE=tests/cases/bench_misses
OUT=build/bench_misses
mkdir -p $OUT
RATE='issue rate [0-9.]+% below 50\.0%'
BURST='burst: [0-9]+ ops over [0-9]+ cycles below the threshold, under 50\.0%'

python3 scripts/bench_misses.py $CASE/listed 2 issue_rate_one_entry "$RATE" "$BURST" > $OUT/listed.log 2>&1 \
  || { cat $OUT/listed.log; echo "FAIL: the gate failed a build with only the listed miss"; exit 1; }

expect_fail() {
  label=$1; miss=$2; shift 2
  if python3 scripts/bench_misses.py "$@" > $OUT/$label.log 2>&1; then
    cat $OUT/$label.log; echo "FAIL: the gate passed $label"; exit 1
  fi
  grep -q "$miss" $OUT/$label.log || { cat $OUT/$label.log; echo "FAIL: no '$miss' for $label"; exit 1; }
}
expect_fail other "MISS test=reset_core.log fails beyond the listed miss" $CASE/other 2 issue_rate_one_entry "$RATE" "$BURST"
expect_fail unfinished "MISS test=ring.log fails beyond the listed miss" $CASE/unfinished 2 issue_rate_one_entry "$RATE" "$BURST"
expect_fail no_row "MISS no row no_such_row in signoff/pending" $CASE/listed 2 no_such_row "$RATE" "$BURST"
expect_fail count "MISS 2 run logs" $CASE/listed 12 issue_rate_one_entry "$RATE" "$BURST"
expect_fail stale "MISS no run shows the listed miss" $CASE/listed 2 issue_rate_one_entry "no such failure"
echo "PASS: the bench-miss gate failed on every bad input, as it must"
