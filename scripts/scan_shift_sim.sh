#!/usr/bin/env bash
# Gate-level scan shift and capture simulation of vrf_top through every chain, with Icarus Verilog
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'TEXT'
scripts/scan_shift_sim.sh [-t NETLIST] [-q NETLIST] [-c JSON] [-C JSON] [-m MODEL] [-w FOLDER] [-s SEED] [-T SECONDS] [-b] [-x]
  -t  vrf_top netlist, default $TOP_NETLIST or build/vrf_top/final.v
  -q  vrf_quadrant netlist, default $QUADRANT_NETLIST or build/vrf_quadrant/final.v
  -c  top chain file, default $TOP_CHAINS or build/vrf_top/scan_chains.json
  -C  quadrant chain file, default $QUADRANT_CHAINS or build/vrf_quadrant/scan_chains.json
  -m  SRAM model, default $SRAM_MODEL or rtl/models/fakeram7_64x256.sv
  -w  work folder, default $SCAN_SIM_DIR or build/scan_sim/run
  -s  seed of the patterns, default 1
  -T  time limit of the simulation in seconds, default 1800
  -b  behavioural scan flops from tb/scan/scan_flops.v instead of the kit's, about three times faster
  -x  leave the SRAM outputs unknown instead of setting them to random values before the test
Exit status 0 when every compared bit matches, 1 on a mismatch, an unknown output or a failed step.
TEXT
}

top_netlist=${TOP_NETLIST:-build/vrf_top/final.v}
quadrant_netlist=${QUADRANT_NETLIST:-build/vrf_quadrant/final.v}
top_chains=${TOP_CHAINS:-build/vrf_top/scan_chains.json}
quadrant_chains=${QUADRANT_CHAINS:-build/vrf_quadrant/scan_chains.json}
sram_model=${SRAM_MODEL:-rtl/models/fakeram7_64x256.sv}
work=${SCAN_SIM_DIR:-build/scan_sim/run}
seed=1
limit=1800
flop_models=()
plusargs=()
while getopts "t:q:c:C:m:w:s:T:bxh" option; do
  case $option in
    t) top_netlist=$OPTARG ;;
    q) quadrant_netlist=$OPTARG ;;
    c) top_chains=$OPTARG ;;
    C) quadrant_chains=$OPTARG ;;
    m) sram_model=$OPTARG ;;
    w) work=$OPTARG ;;
    s) seed=$OPTARG ;;
    T) limit=$OPTARG ;;
    b) flop_models=(--flop-models tb/scan/scan_flops.v) ;;
    x) plusargs=(+sram_x) ;;
    h) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done

fail() {
  echo "ERROR: $*"
  echo "SCAN SIM FAIL"
  exit 1
}

# Inputs and tools
for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
for file in "$top_netlist" "$quadrant_netlist" "$top_chains" "$quadrant_chains" "$sram_model" tb/scan/scan_shift_tb.sv; do
  [ -f "$file" ] || fail "no file $file"
done
mkdir -p "$work" || fail "cannot create $work"
echo "top netlist       $top_netlist"
echo "quadrant netlist  $quadrant_netlist"
echo "chain files       $top_chains, $quadrant_chains"
echo "SRAM model        $sram_model"
echo "work folder       $work"
echo "simulator         $(iverilog -V 2>&1 | head -n 1)"

# Cell models and the chain part of the testbench
started=$SECONDS
rm -rf "$work/cells"
python3 scripts/scan_sim_cells.py "$work/cells" "${flop_models[@]}" > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; fail "cell models"; }
grep -E '^(scan_flops_R|asap7sc7p5t_SEQ_RVT)' "$work/cells.log"
tail -n 1 "$work/cells.log"
python3 scripts/scan_shift_testbench.py "$work" --top-chains "$top_chains" \
  --quadrant-chains "$quadrant_chains" --top-netlist "$top_netlist" --quadrant-netlist "$quadrant_netlist" \
  || fail "testbench generation"

# Compile
iverilog -g2012 -s scan_shift_tb -I "$work" -o "$work/scan_shift.vvp" -f "$work/cells/files.f" \
  "$sram_model" -f "$work/netlists.f" tb/scan/scan_shift_tb.sv > "$work/compile.log" 2>&1
status=$?
warnings=$(grep -c -i "warning" "$work/compile.log")
if [ $status -ne 0 ]; then
  grep -v -i "warning" "$work/compile.log" | head -n 30
  fail "iverilog stopped with status $status"
fi
echo "compiled in $((SECONDS - started)) s, $warnings warnings (see $work/compile.log)"

# Simulate
started=$SECONDS
timeout "$limit" vvp -n "$work/scan_shift.vvp" +seed="$seed" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
cat "$work/sim.log"
echo "simulated in $((SECONDS - started)) s"
[ $status -eq 124 ] && fail "simulation stopped after the limit of $limit s"
grep -q '^SCAN SIM PASS' "$work/sim.log" || fail "vvp ended with status $status without a pass"
[ $status -eq 0 ] || fail "vvp ended with status $status"
exit 0
