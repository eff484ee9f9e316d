#!/bin/sh
# The clock tree report must fail where a clock pin's slew is over the SDC's clock-path limit.
set -e
cd "$(dirname "$0")/.."
CASE=tests/cases/flat_timing
OUT=build/flat_timing/tests/clock_tree
rm -rf $OUT
mkdir -p $OUT
python3 $CASE/make_parasitics.py $OUT/spef > $OUT/spef.log
INPUTS="--quadrant-netlist $CASE/vrf_quadrant.v --top-netlist $CASE/vrf_top.v
  --quadrant-spef $OUT/spef/vrf_quadrant.spef --top-spef $OUT/spef/vrf_top.spef --sdc-dir $CASE/sdc_slew_limit
  --levels flat --modes func"

# At FF the worst clock pin is near 85 ps, under the 150 ps limit.
if ! python3 scripts/clock_tree.py $INPUTS --corners FF --out $OUT/fast > $OUT/fast.log 2>&1; then
  cat $OUT/fast.log
  echo "FAIL: the clock tree report failed at FF, where every clock pin is under the limit"
  exit 1
fi
grep -q "clock-path transition limits: clk rise_fall 150.00 ps; 0 pin transitions over" $OUT/fast.log \
  || { cat $OUT/fast.log; echo "FAIL: the 150 ps clock-path limit was not read"; exit 1; }

# At SS the unbuffered clock mux output is near 190 ps.
status=0
python3 scripts/clock_tree.py $INPUTS --corners SS --out $OUT/slow > $OUT/slow.log 2>&1 || status=$?
cat $OUT/slow.log
[ $status -eq 1 ] || { echo "FAIL: exit status $status on slow clock pins, not 1"; exit 1; }
for miss in "MISS flat func SS: core_clock_mux/Y (tree, clk)" "MISS flat func SS: launch0/CLK (sink, clk)" \
    "CLOCK TREE FAIL"; do
  grep -q "$miss" $OUT/slow.log || { echo "FAIL: no '$miss'"; exit 1; }
done

echo "PASS: the clock tree report failed on slow clock pins, as it must"
