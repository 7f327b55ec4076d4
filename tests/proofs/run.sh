#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Proofs that mutant survivors change no output
# ----------------------------------------------------------------------------
# Usage: tests/proofs/run.sh
# PROOF_WORK sets the work folder (default build/proofs).
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=${PROOF_WORK:-build/proofs}
limit=10m
failed=0
mkdir -p "$work"

for tool in sby yosys yosys-smtbmc z3 timeout; do
  command -v "$tool" > /dev/null || { echo "PROOF FAIL: $tool not found"; exit 1; }
done

# A proof task passes only on PASS, and a fault task only on FAIL with a
# counterexample from reset. A time-out or an undecided induction is a failure.
check() {
  local file=$1
  local task=$2
  local expected=$3
  local name
  local verdict
  name=$(basename "$file" .sby)_$task
  timeout "$limit" sby -f -d "$work/$name" "$file" "$task" > "$work/$name.log" 2>&1
  verdict=$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$work/$name.log" | tail -n 1)
  [[ -n $verdict ]] || verdict="NONE"
  if [[ $verdict == "$expected" ]]; then
    printf 'ok    %-24s %s\n' "$name" "$verdict"
  else
    printf 'FAIL  %-24s %s, expected %s (see %s)\n' "$name" "$verdict" "$expected" "$work/$name.log"
    failed=1
  fi
}

# Survivor 91
check tests/proofs/way_drain.sby narrow PASS
check tests/proofs/way_drain.sby wide   PASS
check tests/proofs/way_drain.sby reach  PASS
check tests/proofs/way_drain.sby fault  FAIL

# Survivor 109
check tests/proofs/control_empty.sby control PASS
check tests/proofs/control_empty.sby fault   FAIL

# Survivor 102
check tests/proofs/way_stop.sby narrow PASS
check tests/proofs/way_stop.sby wide   PASS
check tests/proofs/way_stop.sby reach  PASS
check tests/proofs/way_stop.sby fault  FAIL

if [[ $failed -ne 0 ]]; then
  echo "PROOF FAIL"
  exit 1
fi
echo "PROOF PASS"
