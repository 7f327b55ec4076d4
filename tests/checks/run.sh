#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Vt mix and utilization checks of the routed tile
# ----------------------------------------------------------------------------
# Usage: tests/checks/run.sh [DATABASE [SDC_FOLDER]]
# DATABASE defaults to the tile's final database, SDC_FOLDER to flow/sdc.
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
database=${1:-build/merge_tile/6_final.odb}
sdc_folder=${2:-flow/sdc}
failed=0

# Limits
# The outline was sized for 58 % after the tree and repair. Three points
# either way is about 400 um2 of cells, about the growth of a whole repair
# stage; beyond that the outline is resized.
slvt_limit=0.25
utilization_target=0.58
utilization_tolerance=0.03

command -v openroad > /dev/null || { echo "CHECKS FAIL: openroad not found"; exit 1; }
[[ -s $database ]] || { echo "CHECKS FAIL: no database $database"; exit 1; }

run() {
  local script=$1
  shift
  openroad -python -no_splash -exit -threads 1 "tests/checks/$script" "$@" 2>&1 | grep -v "memory leak"
  local status=${PIPESTATUS[0]}
  if [[ $status -ne 0 ]]; then
    failed=1
  fi
}

run vt_share.py "$database" "$slvt_limit"
run utilization.py "$database" "$utilization_target" "$utilization_tolerance"

# Clock-path slew
# Only an SDC that limits clock-path slew needs a slew check of its own.
# None exists, so such a limit must fail here until one is written.
if grep -n -- "-clock_path" "$sdc_folder"/merge_tile*.sdc; then
  echo "SLEW FAIL: the SDC limits clock-path slew and no check measures it"
  failed=1
else
  echo "SLEW N/A: the SDC sets no clock-path slew limit"
fi

if [[ $failed -ne 0 ]]; then
  echo "CHECKS FAIL"
  exit 1
fi
echo "CHECKS PASS"
