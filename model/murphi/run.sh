#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Build and check the bank protocol models with rumur
# ----------------------------------------------------------------------------
#
# Usage: model/murphi/run.sh [RUN ...]

set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
repo_dir=$(cd "$model_dir/../.." && pwd)
build_dir=$repo_dir/build/murphi
time_limit=300

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found (apt-get install rumur gcc coreutils)" >&2
    exit 1
  fi
done

# Runs: name, model, threads, constant overrides, expected outcome
# (PASS, or the line that the verifier must report).
runs=(
  "messages|bank_messages|4||PASS"
  "messages_no_held_priority|bank_messages|4|HELD_PRIORITY=false|liveness property \"request answered DATA\" violated"
  "messages_no_pass_end_drain|bank_messages|1|PASS_END_DRAIN=false|invariant \"held register owned by its requester\" failed"
  "messages_flush_while_busy|bank_messages|1|FLUSH_WAITS_IDLE=false|DATA from a stale line"
  "messages_bypass_limit|bank_messages|1|BYPASS_LIMIT=3|request bypassed more often than the limit"
  "messages_loop_pointers|bank_messages|4|LOOP_POINTERS=true BYPASS_LIMIT=3|PASS"
  "pipeline|bank_pipeline|4|LIVENESS_CHECK=false|PASS"
  "pipeline_one_job|bank_pipeline|4|JOB_COUNT=1|PASS"
  "pipeline_tag_with_last_word|bank_pipeline|4|TAG_WITH_LAST_WORD=true LIVENESS_CHECK=false|PASS"
  "pipeline_no_held_priority|bank_pipeline|4|HELD_PRIORITY=false JOB_COUNT=1|liveness property \"request answered DATA\" violated"
  "pipeline_no_pass_end_drain|bank_pipeline|1|PASS_END_DRAIN=false|invariant \"held register owned by its requester\" failed"
  "pipeline_flush_while_busy|bank_pipeline|1|FLUSH_WAITS_IDLE=false|DATA from a stale line"
  "pipeline_bypass_limit|bank_pipeline|4|BYPASS_LIMIT=3 JOB_COUNT=1|request bypassed more often than the limit"
)

# run selection
selected=()
for entry in "${runs[@]}"; do
  name=${entry%%|*}
  if [ $# -eq 0 ]; then
    selected+=("$entry")
    continue
  fi
  for wanted in "$@"; do
    if [ "$wanted" = "$name" ]; then
      selected+=("$entry")
    fi
  done
done
if [ ${#selected[@]} -eq 0 ] || { [ $# -gt 0 ] && [ ${#selected[@]} -ne $# ]; }; then
  echo "run.sh: unknown run in: $*" >&2
  exit 1
fi

failures=0
summary=()

for entry in "${selected[@]}"; do
  IFS='|' read -r name model threads overrides expected <<< "$entry"
  run_dir=$build_dir/$name
  rm -rf "$run_dir"
  mkdir -p "$run_dir"
  source_file=$run_dir/$model.m
  cp "$model_dir/$model.m" "$source_file"

  # Each override must replace exactly one constant of the model.
  for override in $overrides; do
    constant=${override%%=*}
    value=${override#*=}
    count=$(grep -c "^  $constant: .*;" "$source_file" || true)
    if [ "$count" -ne 1 ]; then
      echo "run.sh: $name: constant $constant found $count times in $model.m" >&2
      exit 1
    fi
    sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source_file"
  done

  # generate, compile, check
  log=$run_dir/check.log
  start=$(date +%s)
  status=0
  rumur --threads "$threads" --output "$run_dir/$model.c" "$source_file" > "$run_dir/rumur.log" 2>&1 || status=$?
  if [ $status -eq 0 ]; then
    cc -O2 -mcx16 -pthread -o "$run_dir/$model" "$run_dir/$model.c" > "$run_dir/cc.log" 2>&1 || status=$?
  fi
  if [ $status -eq 0 ]; then
    timeout "$time_limit" "$run_dir/$model" > "$log" 2>&1 || status=$?
  else
    status=-1
  fi
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, ' "$log" 2>/dev/null | grep -Eo '[0-9]+' | tail -n 1 || true)

  # verdict
  if [ $status -eq -1 ]; then
    result="FAIL (build, see $run_dir)"
  elif [ $status -eq 124 ]; then
    result="FAIL (over $time_limit s)"
  elif [ "$expected" = "PASS" ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      result="PASS"
    else
      result="FAIL (error found, see $log)"
    fi
  else
    if [ $status -eq 1 ] && grep -qF "$expected" "$log"; then
      result="PASS (counterexample found)"
    else
      result="FAIL (expected counterexample missing, see $log)"
    fi
  fi
  case $result in
    FAIL*) failures=$((failures + 1)) ;;
  esac

  summary+=("$(printf '%-30s %10s %6s  %s' "$name" "${states:--}" "$seconds" "$result")")
  echo "${summary[-1]}"
done

echo
printf '%-30s %10s %6s  %s\n' "run" "states" "s" "result"
printf '%s\n' "${summary[@]}"
if [ $failures -ne 0 ]; then
  echo "run.sh: $failures run(s) failed" >&2
  exit 1
fi
