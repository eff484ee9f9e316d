#!/bin/sh
# The IR maps must fail on a run whose VDD drop is over the partition's limit, and on a run with a broken file.
set -e
cd "$(dirname "$0")/.."
PYTHON=${PYTHON_EXE:-python3}
CASE=tests/cases/ir_maps_bad
RUN=build/ir_maps/test/bad_run
BROKEN=build/ir_maps/test/broken_run
LOG=build/ir_maps/test/check_bad.log
mkdir -p build/ir_maps/test

# Run folder
# The solver logs hold only the report lines that the maps read.
rm -rf $RUN
mkdir -p $RUN/ir $RUN/layout
cp $CASE/ir/*.csv $RUN/ir/
solver_log() {
  cat > $RUN/ir/$1.log <<EOF
########## IR report #################
Net              : $1
Corner           : default
Supply voltage   : $2 V
Worstcase IR drop: $3 V
EOF
}
solver_log VDD 7.00e-01 2.10e-02
solver_log VSS 0.00e+00 1.40e-03
cat > $RUN/layout/final.def <<EOF
VERSION 5.8 ;
DESIGN vrf_quadrant ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
END DESIGN
EOF

# Drop over the limit
if $PYTHON scripts/ir_maps.py vrf_quadrant --run $RUN --out build/ir_maps/test > $LOG 2>&1; then
  cat $LOG
  echo "FAIL: the maps passed a drop of 3%"
  exit 1
fi
cat $LOG
for line in "MISS VDD worst drop 20.829 mV = 2.976% of 0.7 V" "ok   VSS worst drop" "IR MAPS FAIL: VDD over 0.8%"; do
  grep -qF "$line" $LOG || { echo "FAIL: no '$line'"; exit 1; }
done
[ -s build/ir_maps/test/vrf_quadrant-func.VDD.png ] || { echo "FAIL: no VDD map"; exit 1; }

# A current file cut short
rm -rf $BROKEN
cp -r $RUN $BROKEN
echo "M1,1.0000,1.3500,M1" >> $BROKEN/ir/VSS.current.csv
if $PYTHON scripts/ir_maps.py vrf_quadrant --run $BROKEN --out build/ir_maps/test > $LOG 2>&1; then
  cat $LOG
  echo "FAIL: the maps passed a broken current file"
  exit 1
fi
cat $LOG
grep -qF "ir/VSS.current.csv line 22 is not a segment" $LOG \
  || { echo "FAIL: no error for the broken current file"; exit 1; }
echo "PASS: the maps failed on the large drop and on the broken file, as they must"
