#!/usr/bin/env bash
# The chain description must pass the small chain files and fail a broken copy of them.
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/scan_small
work=build/scan_sim/tests/description
rm -rf "$work"
mkdir -p "$work"

python3 scripts/scan_chain_description.py "$work/good.csv" --top-chains $cases/top_chains.json \
  --quadrant-chains $cases/quadrant_chains.json > "$work/good.log" 2>&1
status=$?
cat "$work/good.log"
if [ $status -ne 0 ] || [ "$(head -c 12 "$work/good.csv" 2>/dev/null)" != "# Generated " ]; then
  echo "FAIL: the description did not pass the good chain files"
  exit 1
fi

# Broken copy: a wrong length, a wrong phase, a chain back into a partition, a long chain, a missing chain
python3 - $cases/top_chains.json "$work/bad_top_chains.json" <<'PYTHON' || { echo "FAIL: could not break the chain file"; exit 1; }
import json
import sys

data = json.load(open(sys.argv[1]))
chains = {chain["chain"]: chain for chain in data["chains"]}
chains[5]["length"] += 1
chains[9]["segments"][0]["phase"] = "scan_clk1"
chains[3]["segments"].reverse()
top = chains[0]["segments"][1]
top["cells"].append("u_command0.row\\[2\\]$_DFF_P_")
top["length"] += 1
chains[0]["length"] += 1
chains[0]["inversions"] += 1
chains[0]["parity"] = chains[0]["inversions"] % 2
data["chains"] = [chains[number] for number in sorted(chains) if number != 15]
json.dump(data, open(sys.argv[2], "w"))
PYTHON

python3 scripts/scan_chain_description.py "$work/bad.csv" --top-chains "$work/bad_top_chains.json" \
  --quadrant-chains $cases/quadrant_chains.json > "$work/bad.log" 2>&1
status=$?
cat "$work/bad.log"
if [ $status -ne 1 ]; then
  echo "FAIL: the description ended with status $status on the broken chain file, not 1"
  exit 1
fi
[ -e "$work/bad.csv" ] && { echo "FAIL: a description was written from the broken chain file"; exit 1; }
for miss in "MISS 15 chains, not 16" \
            "MISS chain 5: segments add up to 5, the chain length is 6" \
            "MISS chain 9 segment 1 in u_quadrant2 is clocked by scan_clk1, its partition by scan_clk2" \
            "MISS chain 3 runs from the top into a partition" \
            "MISS chain lengths 5 to 6 differ by 20.00%, more than 2%"; do
  grep -qF "$miss" "$work/bad.log" || { echo "FAIL: no '$miss'"; exit 1; }
done
echo "PASS: the description failed on the broken chain file, as it must"
