#!/bin/sh
# The floorplan check must fail on a placed quadrant that misses its targets.
set -e
cd "$(dirname "$0")/.."
GOOD_DB=${GOOD_DB:-build/vrf_quadrant/place.odb}
BAD_DB=build/pnr_test/bad_place.odb
LOG=build/pnr_test/check_bad.log
mkdir -p build/pnr_test

GOOD_DB=$GOOD_DB BAD_DB=$BAD_DB openroad -exit -no_init tests/cases/check_floorplan_bad.tcl > build/pnr_test/break.log 2>&1 \
  || { tail -n 5 build/pnr_test/break.log; echo "FAIL: could not break $GOOD_DB"; exit 1; }

if python3 scripts/check_floorplan.py vrf_quadrant --db vrf_quadrant=$BAD_DB > $LOG 2>&1; then
  cat $LOG
  echo "FAIL: the check passed a broken floorplan"
  exit 1
fi
cat $LOG
for miss in "MISS bank 0 half 0 orientation" "MISS pin sides and layers" "MISS chains traced"; do
  grep -q "$miss" $LOG || { echo "FAIL: no '$miss'"; exit 1; }
done

LOG=build/pnr_test/check_wide_channel.log
if FLOORPLAN_SETTINGS_EXTRA=tests/cases/check_floorplan_wide_channel.tcl \
    python3 scripts/check_floorplan.py vrf_quadrant --db vrf_quadrant=$GOOD_DB > $LOG 2>&1; then
  cat $LOG
  echo "FAIL: the check passed channels of 12.096 um"
  exit 1
fi
grep -q "MISS channels between partitions at most 12 um" $LOG || { cat $LOG; echo "FAIL: no channel miss"; exit 1; }
echo "PASS: the check failed on the broken floorplan and on wide channels, as it must"
