#!/usr/bin/env bash
# The model check must pass a model written from the small block and fail a model with a wrong
# and a missing arc, and a missing model.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/handoff_model
work=${HANDOFF_TEST_DIR:-build/handoff/tests}/model
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rm -rf "$work"
mkdir -p "$work/good/work" "$work/bad/work" "$work/absent/work"
for folder in good bad absent; do
  cp $cases/context.sdc "$work/$folder/work/vrf_top_func_ss.context.sdc"
done
MODEL="$work/good/vrf_top_func_ss.lib" sta -no_init -no_splash -exit $cases/write_model.tcl > "$work/write_model.log" 2>&1 \
  || { cat "$work/write_model.log"; echo "FAIL: could not write the small block's model"; exit 1; }

run_check() {
  python3 scripts/handoff_model_check.py --handoff "$work/$1" --quadrant-netlist $cases/vrf_quadrant.v \
    --top-netlist $cases/vrf_top.v --estimate --modes func --corners SS --out "$work/$1/check" > "$work/$1.log" 2>&1
}

run_check good
status=$?
cat "$work/good.log"
[ $status -eq 0 ] || { echo "FAIL: the check failed the model of the block itself with status $status"; exit 1; }

# Setup of din[0] 60 ps short, which makes the model optimistic, and no arc to dout[1]
python3 - "$work/good/vrf_top_func_ss.lib" "$work/bad/vrf_top_func_ss.lib" <<'PYTHON' || { echo "FAIL: could not break the model"; exit 1; }
import re
import sys

text = open(sys.argv[1]).read()
start = text.index('pin("din[0]")')
setup = text.index("timing_type : setup_rising;", start)
for name in ("rise_constraint", "fall_constraint"):
    at = text.index(name, setup)
    value = re.compile(r'values\("([-0-9.]+)"\)').search(text, at)
    text = text[:value.start(1)] + f"{float(value.group(1)) - 60.0:.5f}" + text[value.end(1):]
start = text.index('pin("dout[1]")')
timing = text.index("timing()", start)
depth = 0
for end in range(text.index("{", timing), len(text)):
    depth += {"{": 1, "}": -1}.get(text[end], 0)
    if depth == 0:
        break
text = text[:timing] + text[end + 1:]
open(sys.argv[2], "w").write(text)
PYTHON
run_check bad
status=$?
cat "$work/bad.log"
[ $status -eq 1 ] || { echo "FAIL: status $status on the broken model, not 1"; exit 1; }
for miss in "MISS func SS setup din[0] (any): model" "MISS func SS setup dout[1] (clk): flat slack" \
            "MISS func SS hold dout[1] (clk): flat slack" "HANDOFF MODEL CHECK FAIL"; do
  grep -qF "$miss" "$work/bad.log" || { echo "FAIL: no '$miss'"; exit 1; }
done
grep -F "MISS func SS setup din[0] (any): model" "$work/bad.log" | grep -qE "\+(5[5-9]|6[0-5])\.[0-9]+ ps" \
  || { echo "FAIL: the setup miss of din[0] is not the 60 ps put in"; exit 1; }

# No model at all stops the check, never passes it
run_check absent
status=$?
cat "$work/absent.log"
[ $status -eq 2 ] || { echo "FAIL: status $status without a model, not 2"; exit 1; }
grep -q "HANDOFF MODEL CHECK ERROR: missing" "$work/absent.log" || { echo "FAIL: no error for the missing model"; exit 1; }

echo "PASS: the model check failed the broken model and the missing model, as it must"
