#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Builds and runs the hit latency testbench in Verilator
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

# An optional tree holding another rtl/ folder comes first, and the other
# arguments go to the simulation as plusargs (for example +skew_pair=3,11)
tree=.
if [[ $# -gt 0 && $1 != +* ]]; then
  tree=$1
  shift
fi
build=build/hit_latency
if [[ $(cd "$tree" 2> /dev/null && pwd) != "$root" ]]; then
  build=build/hit_latency/$(basename "$tree")
fi
threads=4
mkdir -p "$build"

verdict() {
  echo "$1 passed, $2 failed"
  exit $(( $2 == 0 ? 0 : 1 ))
}

command -v verilator > /dev/null || { echo "verilator not found"; verdict 0 1; }

# Sources in file-list order, each file once
sources=()
for list in rtl/tile.f rtl/cache.f rtl/top.f; do
  [[ -f $tree/$list ]] || { echo "missing file list $tree/$list"; verdict 0 1; }
  while read -r file; do
    file=${file%%#*}
    file=${file//[[:space:]]/}
    [[ -z $file || $file == +* ]] && continue
    [[ -f $tree/$file ]] || { echo "missing source $tree/$file"; verdict 0 1; }
    [[ " ${sources[*]} " == *" $tree/$file "* ]] || sources+=("$tree/$file")
  done < "$tree/$list"
done
models=(tb/models/*.v)
[[ -f ${models[0]} ]] || { echo "no models in tb/models"; verdict 0 1; }

# Build
if ! verilator --binary --timing --assert --skip-identical -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -j "$threads" --threads 1 \
       --Mdir "$build/obj" --top-module hit_latency_tb -o hit_latency_tb \
       "${sources[@]}" "${models[@]}" tests/hit_latency/hit_latency_tb.sv > "$build/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/build.log"
  echo "build failed, see $build/build.log"
  verdict 0 1
fi

# Run
timeout 120 "$build/obj/hit_latency_tb" "$@" > "$build/run.log" 2>&1
rc=$?
grep -v '^- ' "$build/run.log" | grep -v '^RESULT '
result=$(grep '^RESULT ' "$build/run.log" | tail -n 1)
if [[ ! $result =~ ^RESULT\ ([0-9]+)\ ([0-9]+)$ ]]; then
  echo "simulation ended with exit $rc and no result, see $build/run.log"
  verdict 0 1
fi
passed=${BASH_REMATCH[1]}
failed=${BASH_REMATCH[2]}
if [[ $rc != 0 ]]; then
  echo "simulation ended with exit $rc, see $build/run.log"
  failed=$((failed + 1))
fi
verdict "$passed" "$failed"
