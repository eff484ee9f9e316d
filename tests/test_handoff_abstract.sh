#!/usr/bin/env bash
# The abstract check must pass the small block's abstract and fail a broken copy and a missing layout.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/handoff_abstract
work=${HANDOFF_TEST_DIR:-build/handoff/tests}/abstract
rm -rf "$work"
mkdir -p "$work"
python3 $cases/make_layout.py "$work/vrf_top.gds" || { echo "FAIL: could not write the small layout"; exit 1; }

run_check() {
  python3 scripts/handoff_abstract_check.py --lef "$1" --pins $cases/pins.csv --pin-order $cases/vrf_top.pins \
    --def "$2" --gds "$work/vrf_top.gds" --layer-map $cases/layers.lyt > "$3" 2>&1
}

run_check $cases/good.lef $cases/vrf_top.def "$work/good.log"
status=$?
cat "$work/good.log"
[ $status -eq 0 ] || { echo "FAIL: the check failed the good abstract with status $status"; exit 1; }

# A moved pin, a pin on the wrong layer, a short cover on M3, a cover on M9 and a missing M8 strap
run_check $cases/bad.lef $cases/vrf_top.def "$work/bad.log"
status=$?
cat "$work/bad.log"
[ $status -eq 1 ] || { echo "FAIL: status $status on the broken abstract, not 1"; exit 1; }
for miss in "MISS pin data_in[1]: abstract M5 (13.088 0 13.112 0.4), layout M5 (12.988 0 13.012 0.4)" \
            "MISS pin clk: abstract M5 (0 4.988 0.4 5.012), layout M4 (0 4.988 0.4 5.012)" \
            "MISS pin clk: abstract west M5, pin-order file west M4" \
            "MISS obstruction on M9, which the abstract must leave to the supply pins" \
            "MISS 1 shapes on M3 outside the abstract's obstructions, first at (12 5 14 5.1)" \
            "MISS 1 shapes on M8 outside the abstract's supply pins, first at (0.5 6 19.5 7)" \
            "HANDOFF ABSTRACT CHECK FAIL"; do
  grep -qF "$miss" "$work/bad.log" || { echo "FAIL: no '$miss'"; exit 1; }
done

# A layout that cannot be read stops the check, never passes it
run_check $cases/good.lef "$work/absent.def" "$work/absent.log"
status=$?
cat "$work/absent.log"
[ $status -eq 2 ] || { echo "FAIL: status $status without a DEF, not 2"; exit 1; }
grep -q "HANDOFF ABSTRACT CHECK ERROR" "$work/absent.log" || { echo "FAIL: no error for the missing DEF"; exit 1; }

echo "PASS: the abstract check failed the broken abstract and the missing layout, as it must"
