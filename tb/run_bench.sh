#!/usr/bin/env bash
# Build the vrf_top testbench with Verilator and run it
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'TEXT'
tb/run_bench.sh [-l LATENCY] [-f "RTL FILES"] [-D MACRO=VALUE] [-b FOLDER] [-n] [RUN ...]
  -l  build with VRF_ALU_LATENCY (7 to 10), default the package's value
  -f  RTL files instead of those of designs/vrf_top.json
  -D  another define for Verilator
  -b  build folder, default build/tb
  -n  run the last build again without building
  RUN is a plusargs entry such as "+test=merge +seed=3"; default every run
TEXT
}

latency=""
files=""
extra_defines=""
rebuild=1
folder=build/tb
while getopts "l:f:D:b:nh" option; do
  case $option in
    l) latency=$OPTARG ;;
    f) files=$OPTARG ;;
    D) extra_defines="$extra_defines -D$OPTARG" ;;
    b) folder=$OPTARG ;;
    n) rebuild=0 ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))

runs=("$@")
if [ ${#runs[@]} -eq 0 ]; then
  runs=(
    "+test=workload"
    "+test=latency"
    "+test=merge"
    "+test=merge +seed=3"
    "+test=hazard"
    "+test=hazard +seed=5"
    "+test=buffer"
    "+test=ring"
    "+test=reset_core"
    "+test=reset_ring +verilator+rand+reset+2 +verilator+seed+53"
    "+test=reset_both +verilator+rand+reset+2 +verilator+seed+11"
    "+test=shift"
  )
fi

# RTL files: the design description if there is one, else the rtl folder
if [ -z "$files" ]; then
  if [ -f designs/vrf_top.json ]; then
    files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/vrf_top.json"))["files"]))')
    # the SRAM model stands beside the RTL as a macro
    files="$files $(ls rtl/models/*.sv 2>/dev/null || true)"
  else
    files="rtl/vrf_pkg.sv $(ls rtl/*.sv | grep -v vrf_pkg.sv) $(ls rtl/models/* 2>/dev/null || true)"
  fi
fi

# Kit cells used in the RTL get plain models here; sign-off brings its own.
mkdir -p "$folder"
if grep -q "ICGx1_ASAP7_75t_R" $files && ! grep -q "module ICGx1_ASAP7_75t_R" $files; then
  cat > "$folder/kit_cells.sv" <<'CELLS'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
CELLS
  files="$files $folder/kit_cells.sv"
fi

# The bench's checkers of the ring crossing look inside the RTL, which the
# bench itself must not do for sign-off, so they are bound here.
cat > "$folder/ring_binds.sv" <<'BINDS'
bind vrf_synchronizer vrf_tb_synchronizer_check u_check (.clk(clk), .data_in(data_in), .data_out(data_out));
bind vrf_control_ring vrf_tb_ring_check u_check (.ring_clk(ring_clk), .exchange(exchange), .request(request),
                                                 .threshold(threshold), .enable(enable));
bind vrf_ring_core vrf_tb_core_check u_check (.clk(clk), .acknowledge(acknowledge), .threshold(threshold),
                                              .enable(enable));
BINDS

defines="$extra_defines"
# every set of defines gets a build of its own
build=$folder/latency_${latency:-default}$(echo "$extra_defines" | sed 's/ -D/_/g; s/[^A-Za-z0-9_]/_/g')
if [ -n "$latency" ]; then
  defines="$defines -DVRF_ALU_LATENCY=$latency"
fi

mkdir -p "$build"
export TMPDIR=/tmp
# shellcheck disable=SC2086
[ $rebuild = 0 ] || verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module vrf_tb -Mdir "$build/obj" -j 4 $defines \
  $files tb/vrf_tb.sv "$folder/ring_binds.sv" > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9=,._-]/_/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/Vvrf_tb" $run +period_ns=1 > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # Verilator's closing report follows $finish; the verdict is the line before it
  last=$(sed '/^- .*: Verilog \$finish\|^- S i m u l a t i o n/,$d' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  figures=$(grep '^FIGURE' "$log" | grep -v 'cycles [0-9]*$\|_ns ' | sed 's/^FIGURE //' | tr '\n' ' ' || true)
  printf '%-4s %6.2f s  %-60s %s\n' "$verdict" "$seconds" "$run" "$figures"
  if [ $verdict = FAIL ]; then
    grep -m 3 "BENCH FAIL\|%Error" "$log" | sed 's/^/       /' || tail -n 3 "$log" | sed 's/^/       /'
  fi
done
exit $failed
