#!/bin/sh
# The clock tree report must fail where a clock pin's slew is over the SDC's clock-path limit, and
# where the partition's flops spread over 60 ps or its mean insertion delay is over 600 ps.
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

# The partition's tree targets: a spread over 60 ps and a mean insertion delay over 600 ps must
# each fail, and the stand-in partition of two flops on one buffer must pass.
python3 $CASE/make_clock_cases.py $OUT/cases
PARTITION="--top-netlist $CASE/vrf_top.v --sdc-dir $CASE/sdc --levels vrf_quadrant --modes func --corners SS --estimate"
if ! python3 scripts/clock_tree.py --quadrant-netlist $CASE/vrf_quadrant.v $PARTITION --out $OUT/partition \
    > $OUT/partition.log 2>&1; then
  cat $OUT/partition.log
  echo "FAIL: the clock tree report failed on a partition whose two flops share one clock buffer"
  exit 1
fi
for case in skewed late; do
  status=0
  python3 scripts/clock_tree.py --quadrant-netlist $OUT/cases/$case.v $PARTITION --out $OUT/$case \
    > $OUT/$case.log 2>&1 || status=$?
  cat $OUT/$case.log
  [ $status -eq 1 ] || { echo "FAIL: exit status $status on the $case partition, not 1"; exit 1; }
done
grep -q "MISS vrf_quadrant func SS: clk flops spread over" $OUT/skewed.log \
  || { echo "FAIL: no spread miss on the skewed partition"; exit 1; }
grep -q "MISS vrf_quadrant func SS: clk mean insertion delay" $OUT/late.log \
  || { echo "FAIL: no insertion-delay miss on the late partition"; exit 1; }

echo "PASS: the clock tree report failed on slow clock pins and on the partition's tree targets, as it must"
