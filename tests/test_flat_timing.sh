#!/bin/sh
# Flat timing must fail on negative slack and refuse to run without parasitics.
set -e
cd "$(dirname "$0")/.."
CASE=tests/cases/flat_timing
OUT=build/flat_timing/tests/flat_timing
rm -rf $OUT
mkdir -p $OUT
python3 $CASE/make_parasitics.py $OUT/spef > $OUT/spef.log
NETLISTS="--quadrant-netlist $CASE/vrf_quadrant.v --top-netlist $CASE/vrf_top.v"
SPEFS="--quadrant-spef $OUT/spef/vrf_quadrant.spef --top-spef $OUT/spef/vrf_top.spef"

# The small design meets timing with its own constraints, so a failure here is the script's.
if ! python3 scripts/flat_timing.py $NETLISTS $SPEFS --sdc-dir $CASE/sdc --modes func,shift \
    --out $OUT/good > $OUT/good.log 2>&1; then
  cat $OUT/good.log
  echo "FAIL: flat timing failed the small design, which meets timing"
  exit 1
fi

# At 10 GHz with 300 ps of hold uncertainty both checks must fail.
status=0
python3 scripts/flat_timing.py $NETLISTS $SPEFS --sdc-dir $CASE/sdc_tight --modes func --corners SS \
  --out $OUT/tight > $OUT/tight.log 2>&1 || status=$?
cat $OUT/tight.log
[ $status -eq 1 ] || { echo "FAIL: exit status $status on negative slack, not 1"; exit 1; }
for miss in "MISS setup slack" "MISS hold slack" "FLAT TIMING FAIL"; do
  grep -q "$miss" $OUT/tight.log || { echo "FAIL: no '$miss'"; exit 1; }
done

# A missing SPEF stops the run unless it is declared a placement-stage estimate.
status=0
python3 scripts/flat_timing.py $NETLISTS --quadrant-spef $OUT/absent.spef --top-spef $OUT/spef/vrf_top.spef \
  --sdc-dir $CASE/sdc --modes func --corners SS --out $OUT/absent > $OUT/absent.log 2>&1 || status=$?
cat $OUT/absent.log
[ $status -eq 2 ] || { echo "FAIL: exit status $status without a SPEF, not 2"; exit 1; }
grep -q "FLAT TIMING ERROR: missing partition SPEF" $OUT/absent.log || { echo "FAIL: no refusal for the missing SPEF"; exit 1; }

echo "PASS: flat timing failed on negative slack and on a missing SPEF, as it must"
