#!/usr/bin/env bash
cd "$(dirname "$0")/.."
source scripts/icarus_common.sh

netlist=$1
out=$2
shift 2
chain_log=${CHAIN_LOG:-build/flow/logs/3_3_scan.log}
mkdir -p "$out"
[ -f "$netlist" ] || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }

# STITCHED LENGTHS
[ -f "$chain_log" ] || { echo "SCAN FAIL: no stitch log $chain_log"; exit 1; }
lengths=()
stitched=()
for chain in 0 1 2 3; do
  length=$(sed -nE "s/^chain $chain: ([0-9]+) flops.*/\1/p" "$chain_log" | tail -1)
  [ -n "$length" ] || { echo "SCAN FAIL: chain $chain missing from $chain_log"; exit 1; }
  lengths+=("+chain$chain=$length")
  stitched+=("$length")
done
echo "stitched: ${lengths[*]}"

# STRUCTURAL TRACE
# A failed trace is reported but the simulation still runs, so that both results are seen.
traced_ok=1
if python3 scripts/scan_chains.py "$netlist" > "$out/trace.log" 2>&1; then
  cat "$out/trace.log"
  for chain in 0 1 2 3; do
    traced=$(sed -nE "s/^chain $chain: ([0-9]+) flops.*/\1/p" "$out/trace.log")
    if [ "$traced" != "${stitched[$chain]}" ]; then
      echo "SCAN FAIL: chain $chain traced through ${traced:-no} flops, stitched ${stitched[$chain]}"
      traced_ok=0
    fi
  done
else
  echo "SCAN FAIL: structural trace stopped: $(tail -n 1 "$out/trace.log")"
  traced_ok=0
fi

# BUILD AND RUN
prepare_cells "$out/cells.v"
compile "$out/compile.log" -o "$out/scan.vvp" -s scan_shift_tb \
  tests/scan_shift_tb.sv "$netlist" tests/bondpad_70x70.v "${own_cells[@]}" "$out/cells.v" \
  "$kit_pads" "$sram_model" "$sram_core"
vvp -n "$out/scan.vvp" "${lengths[@]}" "$@" | tee "$out/scan.log"
grep -qx "SCAN PASS" "$out/scan.log"
[ "$traced_ok" -eq 1 ]
