#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Scan shift simulation of the routed tile netlist
# ----------------------------------------------------------------------------
# Usage: tests/scan/run.sh [NETLIST]
# NETLIST defaults to the tile's hand-off netlist.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
netlist=${1:-build/merge_tile/merge_tile.v}
work=build/merge_tile/scan_sim
chains=4
mkdir -p "$work"

for tool in python3 yosys verilator; do
  command -v "$tool" > /dev/null || { echo "SCAN FAIL: $tool not found"; exit 1; }
done
[[ -s $netlist ]] || { echo "SCAN FAIL: no netlist $netlist"; exit 1; }
[[ -n ${FLOW_HOME:-} ]] || { echo "SCAN FAIL: FLOW_HOME is not set"; exit 1; }

# Chains by structure
python3 tests/scan/chains.py "$netlist" merge_tile "$chains" > "$work/chains.txt"
plusargs=()
while read -r index length invert; do
  plusargs+=("+length$index=$length" "+invert$index=$invert")
done < "$work/chains.txt"
[[ ${#plusargs[@]} -eq $((2 * chains)) ]] || { echo "SCAN FAIL: chains.txt is incomplete"; exit 1; }

# Cell models from the slow-corner Liberty, which give every cell's function.
# The clock gate has none there, so it comes from icg_models.v.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_$group; "
  done
done
reads+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; "
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null

# Build and run
rm -rf "$work/obj"
verilator --binary --timing -j 8 -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_tb -Mdir "$work/obj" \
  tests/scan/scan_tb.sv tests/scan/icg_models.v "$work/cells.v" "$netlist" > "$work/build.log" 2>&1 ||
  { tail -n 20 "$work/build.log"; echo "SCAN FAIL: the simulation did not build"; exit 1; }
"$work/obj/Vscan_tb" "${plusargs[@]}" +seed=7 > "$work/run.log" 2>&1 || true
grep -v '^-' "$work/run.log"
if ! grep -qx "SCAN PASS" "$work/run.log" || grep -q "SCAN FAIL" "$work/run.log"; then
  echo "SCAN FAIL: see $work/run.log"
  exit 1
fi
