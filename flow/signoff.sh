#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# signoff.sh  Both levels from the flow to a sign-off verdict
# ----------------------------------------------------------------------------
# Usage: flow/signoff.sh [JOBS]
# Every step runs even when an earlier one fails, so that one run gives the
# whole picture. The script fails if any step does.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
jobs=${1:-8}
mkdir -p build/logs
summary=build/logs/signoff_summary.txt
: > "$summary"
failed=0

step() {
  local name=$1
  shift
  local log=build/logs/signoff_$name.log
  echo "[signoff] $name: $*"
  "$@" > "$log" 2>&1
  local status=$?
  local verdict
  verdict=$(grep -E "^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)" "$log" | tail -1)
  if [[ $status -ne 0 ]]; then
    failed=1
    printf '%-14s FAIL (exit %d) %s\n' "$name" "$status" "$verdict" | tee -a "$summary"
  else
    printf '%-14s ok %s\n' "$name" "$verdict" | tee -a "$summary"
  fi
}

# Tile
step tile-flow      make tile-views tile-final
step tile-signoff   signoff run signoff/merge_tile.toml -j "$jobs"
step tile-checks    make tile-checks
step tile-floorplan make tile-check CHECK_STAGE=6_final

# Top
step top-flow       make top-final top-sram-views
step top-signoff    signoff run signoff/spgemm_slice.toml -j "$jobs"
step top-floorplan  make top-check
step top-scan      make top-scan-sim
step top-timing     make top-flat-timing

# Function
step fourstate      make fourstate
step hit-latency    make hit-latency

echo "[signoff] summary in $summary"
cat "$summary"
exit $failed
