#!/bin/sh
# The layout metrics must fail on a placed quadrant that misses its limits, and on a database that is not there.
set -e
cd "$(dirname "$0")/.."
GOOD_DB=${GOOD_DB:-build/vrf_quadrant/place.odb}
BAD_DB=build/layout_metrics/test/bad_place.odb
LOG=build/layout_metrics/test/check_bad.log
mkdir -p build/layout_metrics/test

GOOD_DB=$GOOD_DB BAD_DB=$BAD_DB openroad -exit -no_init tests/cases/layout_metrics_bad.tcl > build/layout_metrics/test/break.log 2>&1 \
  || { tail -n 5 build/layout_metrics/test/break.log; echo "FAIL: could not break $GOOD_DB"; exit 1; }

# Misses
if python3 scripts/layout_metrics.py --quadrant $BAD_DB --levels vrf_quadrant > $LOG 2>&1; then
  cat $LOG
  echo "FAIL: the metrics passed a broken quadrant"
  exit 1
fi
cat $LOG
for miss in "MISS vrf_quadrant SLVT share" "MISS vrf_quadrant hold-buffer area" "MISS utilization" "LAYOUT METRICS FAIL"; do
  grep -qF "$miss" $LOG || { echo "FAIL: no '$miss'"; exit 1; }
done

# A database that is not there
if python3 scripts/layout_metrics.py --quadrant $BAD_DB --top build/layout_metrics/test/missing.odb > $LOG 2>&1; then
  cat $LOG
  echo "FAIL: the metrics passed without a top database"
  exit 1
fi
cat $LOG
for error in "ERROR vrf_top: no database at" "LAYOUT METRICS ERROR"; do
  grep -qF "$error" $LOG || { echo "FAIL: no '$error'"; exit 1; }
done
echo "PASS: the metrics failed on the broken quadrant and on the missing database, as they must"
