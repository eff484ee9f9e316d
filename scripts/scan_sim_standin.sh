#!/usr/bin/env bash
# Stand-in netlists for the scan simulation, written from the placed databases until final.v exists
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

usage() {
  cat <<'TEXT'
scripts/scan_sim_standin.sh [-d] [OUT_DIR]
  -d       drop stale port drivers before writing (see below)
  OUT_DIR  default build/scan_sim/standin
Databases: $QUADRANT_DB or build/vrf_quadrant/place.odb, $TOP_DB or build/vrf_top/place.odb.

A stale port driver is a cell that drives a net named like a port without being that port's
net, such as the tie-low buffer that held scan_out before the chains were stitched.
write_verilog names that net after the port, so the written netlist drives the port twice.
TEXT
}

drop=0
while getopts "dh" option; do
  case $option in
    d) drop=1 ;;
    h) usage; exit 0 ;;
    *) usage; exit 1 ;;
  esac
done
shift $((OPTIND - 1))

out=${1:-build/scan_sim/standin}
quadrant_db=${QUADRANT_DB:-build/vrf_quadrant/place.odb}
top_db=${TOP_DB:-build/vrf_top/place.odb}
mkdir -p "$out"

for level in vrf_quadrant vrf_top; do
  db=$quadrant_db
  [ $level = vrf_top ] && db=$top_db
  [ -f "$db" ] || { echo "ERROR: no database $db"; exit 1; }
  cat > "$out/$level.tcl" <<TCL
read_db $db
set block [ord::get_db_block]
set stale 0
foreach bterm [\$block getBTerms] {
  set net [\$block findNet [\$bterm getName]]
  if {\$net eq "NULL" || \$net eq [\$bterm getNet] || [llength [\$net getBTerms]]} { continue }
  set drivers {}
  set loads 0
  foreach iterm [\$net getITerms] {
    if {[\$iterm isOutputSignal]} { lappend drivers [\$iterm getInst] } else { incr loads }
  }
  puts "stale port net [\$net getName]: [llength \$drivers] drivers ([join [lmap inst \$drivers {\$inst getName}] {, }]), \$loads loads"
  incr stale
  if {$drop && \$loads == 0} {
    foreach inst \$drivers { odb::dbInst_destroy \$inst }
    odb::dbNet_destroy \$net
    puts "  dropped"
  }
}
puts "\$stale stale port nets"
write_verilog $out/$level.v
TCL
  openroad -exit -no_init -threads 4 "$out/$level.tcl" > "$out/$level.log" 2>&1 \
    || { tail -n 20 "$out/$level.log"; echo "ERROR: openroad could not write $out/$level.v"; exit 1; }
  grep -q "stale port nets" "$out/$level.log" || { tail -n 20 "$out/$level.log"; echo "ERROR: no report in $out/$level.log"; exit 1; }
  echo "$db -> $out/$level.v: $(grep 'stale port nets' "$out/$level.log")$([ $drop = 1 ] && echo ', dropped')"
done
echo "run: TOP_NETLIST=$out/vrf_top.v QUADRANT_NETLIST=$out/vrf_quadrant.v scripts/scan_shift_sim.sh"
