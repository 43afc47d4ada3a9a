#!/usr/bin/env bash
cd "$(dirname "$0")/.."
source scripts/icarus_common.sh

bench=$1
out=$2
patch_file=${3:-}
shift $(( $# < 3 ? $# : 3 ))
name=$(echo "$bench" | tr a-z_ A-Z-)
log=$out/$bench.log
mkdir -p "$out"
rm -f "$log"
prepare_cells "$out/cells.v" > "$out/cells.log"

# DESIGN SOURCES
# rtl/ of this checkout, or of the folder in RTL_ROOT, copied and patched when a patch is given.
root=${RTL_ROOT:-.}
[ -d "$root/rtl" ] || { echo "$name FAIL: no rtl/ in $root"; exit 1; }
if [ -n "$patch_file" ]; then
  patched=$out/patched
  rm -rf "$patched"
  mkdir -p "$patched"
  cp -r "$root/rtl" "$patched/"
  patch -p1 -d "$patched" < "$patch_file"
  root=$patched
fi
mapfile -t design < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")

# BUILD
# Verilator rather than Icarus, because only Verilator with --assert evaluates the concurrent
# assertions of the RTL, and a failed one must fail the run.
if ! verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -DFUNCTIONAL \
     --x-initial unique --x-assign unique -j 4 --top-module "${bench}_tb" -o bench --Mdir "$out/obj" \
     "${own_cells[@]}" -v "$out/cells.v" tests/cases/pad_models.v "$sram_model" "$sram_core" \
     "${design[@]/#/$root/}" "tests/${bench}_tb.sv" > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  echo "$name FAIL: build, see $out/build.log"
  exit 1
fi

# RUN
# The error limit keeps the run going past a failed assertion, so that it prints its figures. Any
# error fails the run, and the bench's own verdict is printed last.
status=0
"$out/obj/bench" +verilator+error+limit+100000 "$@" > "$log" 2>&1 || status=$?
grep -v "%Error\|Assertion failed\|^-\|Verilog \$stop\|^$name " "$log" || true
errors=$(grep -c "%Error" "$log" || true)
verdict=$(grep "^$name " "$log" | tail -n 1)
if [ "$errors" -gt 0 ]; then
  echo "first errors:"
  grep -m 3 "%Error" "$log"
  [ "$verdict" = "$name PASS" ] && verdict="$name FAIL: $errors errors"
fi
[ $status -ne 0 ] && [ "$verdict" = "$name PASS" ] && verdict="$name FAIL: simulation exited with status $status"
echo "${verdict:-$name FAIL: run ended without a verdict}"
[ "$verdict" = "$name PASS" ]
