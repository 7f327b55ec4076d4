#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_bench.sh  Builds and runs every testbench run in Verilator
# ----------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BENCH_BUILD:-build/bench}
threads=4
mkdir -p "$build/logs"

runs=(
  "+test=smoke"
  "+test=random"
  "+test=multipass"
  "+test=windows"
  "+test=empty"
  "+test=stall +seed=3"
  "+test=contention +seed=1"
  "+test=apb"
  "+test=reset_core +seed=1"
  "+test=reset_apb +seed=2"
  "+test=reset_both +seed=5"
  "+test=workload"
)

# A list of runs separated by semicolons replaces the full set
if [[ -n ${BENCH_RUNS:-} ]]; then
  IFS=';' read -r -a runs <<< "$BENCH_RUNS"
fi

# Sources in file-list order, each file once
sources=()
for list in rtl/tile.f rtl/cache.f rtl/top.f; do
  if [[ ! -f $list ]]; then
    echo "missing file list $list"
    echo "0 passed, ${#runs[@]} failed"
    exit 1
  fi
  while read -r file; do
    file=${file%%#*}
    file=${file//[[:space:]]/}
    [[ -z $file || $file == +* ]] && continue
    [[ " ${sources[*]} " == *" $file "* ]] || sources+=("$file")
  done < "$list"
done

# Build
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
       --timescale 1ns/1ps -j "$threads" --threads 1 \
       --Mdir "$build/obj" --top-module spgemm_slice_tb -o spgemm_slice_tb \
       "${sources[@]}" tb/models/*.v tb/spgemm_slice_tb.sv > "$build/logs/build.log" 2>&1; then
  grep -m 20 '%Error' "$build/logs/build.log"
  echo "build failed, see $build/logs/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

# Runs, $threads at a time
passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  while (( $(jobs -rp | wc -l) >= threads )); do
    wait -n
  done
  (
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 600 "$build/obj/spgemm_slice_tb" $run +period_ns=1 > "$build/logs/$name.log" 2>&1
    echo $? > "$build/logs/$name.rc"
    echo "$start $(date +%s.%N)" > "$build/logs/$name.time"
  ) &
done
wait
total_end=$(date +%s.%N)

run_seconds=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log=$build/logs/$name.log
  rc=$(cat "$build/logs/$name.rc" 2>/dev/null || echo 1)
  read -r start end < "$build/logs/$name.time"
  seconds=$(echo "$end - $start" | bc)
  run_seconds=$(echo "$run_seconds + $seconds" | bc)
  # Verilator's own closing report lines start with "- "
  verdict=$(grep -v '^- ' "$log" | tail -n 1)
  figure=$(grep -m 1 '^FIGURE b_elements_per_cycle' "$log" | awk '{print "  " $2 " " $3}')
  if [[ $rc == 0 && $verdict == "BENCH PASS" ]] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %-24s %6.2f s%s\n' "$name" "$seconds" "$figure"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-24s %6.2f s  %s (exit %s)\n' "$name" "$seconds" "${verdict:0:80}" "$rc"
  fi
done

printf 'runs took %.1f s together (limit 40 s), %.1f s elapsed\n' "$run_seconds" "$(echo "$total_end - $total_start" | bc)"
if (( $(echo "$run_seconds > 40" | bc) )); then
  echo "runs are over the 40 s limit of the sign-off bench check"
fi
echo "$passed passed, $failed failed"
[[ $failed == 0 ]]
