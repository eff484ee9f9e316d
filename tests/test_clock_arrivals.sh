#!/bin/sh
# The shift clock arrival check must fail when clock buffers put flops late.
set -e
cd "$(dirname "$0")/.."
CASE=tests/cases/flat_timing
OUT=build/flat_timing/tests/clock_arrivals
rm -rf $OUT
mkdir -p $OUT
python3 $CASE/make_parasitics.py $OUT/spef > $OUT/spef.log

# The small design's phases are balanced, so a failure here is the script's.
if ! python3 scripts/clock_arrivals.py --quadrant-netlist $CASE/vrf_quadrant.v --top-netlist $CASE/vrf_top.v \
    --quadrant-spef $OUT/spef/vrf_quadrant.spef --top-spef $OUT/spef/vrf_top.spef --sdc-dir $CASE/sdc \
    --out $OUT/good > $OUT/good.log 2>&1; then
  cat $OUT/good.log
  echo "FAIL: the arrival check failed the small design, whose phases are balanced"
  exit 1
fi

# Eight buffers delay the top flop capture1 (phase 0) and all of partition 2 by about 300 ps at SS.
status=0
python3 scripts/clock_arrivals.py --quadrant-netlist $CASE/vrf_quadrant.v --top-netlist $CASE/vrf_top_late_clocks.v \
  --quadrant-spef $OUT/spef/vrf_quadrant.spef --top-spef $OUT/spef/vrf_top_late_clocks.spef --sdc-dir $CASE/sdc \
  --out $OUT/late > $OUT/late.log 2>&1 || status=$?
cat $OUT/late.log
[ $status -eq 1 ] || { echo "FAIL: exit status $status on late clocks, not 1"; exit 1; }
for miss in "MISS SS phase 0 spread" "MISS SS smallest offset from phase 0 to phase 1" \
    "MISS SS largest offset from phase 1 to phase 2" "MISS FF smallest offset from phase 2 to phase 3" \
    "CLOCK ARRIVALS FAIL"; do
  grep -q "$miss" $OUT/late.log || { echo "FAIL: no '$miss'"; exit 1; }
done

# Partitions 1 to 3 each a little later: every offset up to phase 3 holds, the hand-over from
# phase 3 to the next phase 0 comes about 200 ps short at SS.
status=0
python3 scripts/clock_arrivals.py --quadrant-netlist $CASE/vrf_quadrant.v --top-netlist $CASE/vrf_top_wrapped_offset.v \
  --quadrant-spef $OUT/spef/vrf_quadrant.spef --top-spef $OUT/spef/vrf_top_wrapped_offset.spef --sdc-dir $CASE/sdc \
  --out $OUT/wrapped > $OUT/wrapped.log 2>&1 || status=$?
cat $OUT/wrapped.log
[ $status -eq 1 ] || { echo "FAIL: exit status $status on a short phase 3 hand-over, not 1"; exit 1; }
grep -q "MISS SS smallest offset from phase 3 to phase 0" $OUT/wrapped.log \
  || { echo "FAIL: no miss of the offset from phase 3 to phase 0"; exit 1; }
if grep "^MISS" $OUT/wrapped.log | grep -v "offset from phase 3 to phase 0"; then
  echo "FAIL: misses other than the phase 3 hand-over"
  exit 1
fi

echo "PASS: the arrival check failed on late clocks and on a short phase 3 hand-over, as it must"
