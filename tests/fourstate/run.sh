#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Four-state reset simulation of the slice in Icarus
# ----------------------------------------------------------------------------
# Usage: tests/fourstate/run.sh [TREE]
# TREE holds the rtl/ folder to check (default: this checkout).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tree=${1:-.}
name=$(basename "$(cd "$tree" && pwd)")
build=build/bench/fourstate/$name
mkdir -p "$build"

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FOURSTATE FAIL: $tool not found"; exit 1; }
done

# Sources in file-list order, each file once
sources=()
for list in rtl/tile.f rtl/cache.f rtl/top.f; do
  [[ -f $tree/$list ]] || { echo "FOURSTATE FAIL: missing $tree/$list"; exit 1; }
  while read -r file; do
    file=${file%%#*}
    file=${file//[[:space:]]/}
    [[ -z $file || $file == +* ]] && continue
    [[ " ${sources[*]} " == *" $tree/$file "* ]] || sources+=("$tree/$file")
  done < "$tree/$list"
done

# Elaborate to plain Verilog; the SRAM and clock-gate models stay black boxes.
# Bit-wise and one-hot muxes are lowered, because write_verilog has no
# expression for them.
models=(tb/models/*.v)
yosys -q -l "$build/yosys.log" -p "
  read_verilog -lib ${models[*]}
  read_slang --top spgemm_slice ${sources[*]}
  proc
  opt_clean
  bwmuxmap
  demuxmap
  write_verilog -noattr $build/spgemm_slice.v
" || { echo "FOURSTATE FAIL: yosys, see $build/yosys.log"; exit 1; }

iverilog -g2012 -o "$build/fourstate.vvp" -s fourstate_tb \
  "$build/spgemm_slice.v" "${models[@]}" tests/fourstate/fourstate_tb.v \
  > "$build/iverilog.log" 2>&1 || { cat "$build/iverilog.log"; echo "FOURSTATE FAIL: iverilog"; exit 1; }

vvp -n "$build/fourstate.vvp" > "$build/vvp.log" 2>&1 || true
grep -v '^VCD' "$build/vvp.log" | tail -n 20
if [[ $(grep -c '^FOURSTATE PASS$' "$build/vvp.log") == 1 ]] && ! grep -q 'FOURSTATE FAIL' "$build/vvp.log"; then
  exit 0
fi
echo "FOURSTATE FAIL: see $build/vvp.log"
exit 1
