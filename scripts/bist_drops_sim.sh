#!/usr/bin/env bash
cd "$(dirname "$0")/.."
source scripts/icarus_common.sh

out=$1
patch_file=${2:-}
model=${SRAM_MODEL:-$sram_model}
mkdir -p "$out"
rm -f "$out/bist_drops.log"
prepare_cells "$out/cells.v"

# DESIGN SOURCES
# rtl/ of this checkout, or of the folder in RTL_ROOT, copied and patched when a patch is given.
root=${RTL_ROOT:-.}
[ -d "$root/rtl" ] || { echo "BIST-DROPS FAIL: no rtl/ in $root"; exit 1; }
if [ -n "$patch_file" ]; then
  patched=$out/patched
  rm -rf "$patched"
  mkdir -p "$patched"
  cp -r "$root/rtl" "$patched/"
  patch -p1 -d "$patched" < "$patch_file"
  root=$patched
fi
python3 scripts/icarus_sources.py rtl --root "$root" --out "$out/rtl"

# BUILD AND RUN
compile "$out/compile.log" -o "$out/bist_drops.vvp" -s bist_drops_tb \
  tests/bist_drops_tb.sv -f "$out/rtl/files.f" "${own_cells[@]}" "$out/cells.v" \
  "$kit_pads" "$model" "$sram_core"
vvp -n "$out/bist_drops.vvp" | tee "$out/bist_drops.log"

# An RTL assertion that fires prints ERROR and fails the run as well.
if grep -q "^ERROR" "$out/bist_drops.log"; then
  echo "BIST-DROPS FAIL: RTL assertion"
  exit 1
fi
grep -qx "BIST-DROPS PASS" "$out/bist_drops.log"
