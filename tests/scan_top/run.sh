#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run.sh  Scan shift simulation of the slice top netlist
# ----------------------------------------------------------------------------
# Usage: tests/scan_top/run.sh [TOP_NETLIST [TILE_NETLIST]]
# TOP_NETLIST may also be a placed database (.odb).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
top=${1:-build/spgemm_slice/6_final.v}
tile=${2:-build/merge_tile/merge_tile.v}
# The fault runs keep their own work folders
work=${SCAN_TOP_WORK:-build/scan_top}
threads=4
chains=9
mkdir -p "$work"

fail() {
  echo "SCAN FAIL: $1"
  exit 1
}

for tool in python3 yosys verilator timeout /usr/bin/time; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[[ -s $top ]] || fail "no top netlist $top"
[[ -s $tile ]] || fail "no tile netlist $tile"
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"

# Netlist of a placed database
# Physical-only cells are left out, as in the flow's own netlists.
if [[ $top == *.odb ]]; then
  command -v openroad > /dev/null || fail "openroad not found"
  netlist=$work/$(basename "${top%.odb}").v
  rm -f "$netlist"
  printf 'read_db %s\nwrite_verilog -remove_cells {FILLER* TAPCELL*} %s\n' "$top" "$netlist" > "$work/write_netlist.tcl"
  openroad -no_init -no_splash -exit -threads "$threads" "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
    fail "openroad could not write a netlist from $top, see $work/write_netlist.log"
  [[ -s $netlist ]] || fail "openroad wrote no netlist from $top"
  echo "top netlist written from $top to $netlist"
  top=$netlist
fi
echo "top netlist   $top"
echo "tile netlist  $tile"

# ----------------------------------------------------------------------------
# Chains by structure
# ----------------------------------------------------------------------------
python3 tests/scan_top/chains_top.py "$top" "$tile" > "$work/chains.txt" ||
  { cat "$work/chains.txt"; fail "the chains do not trace"; }
grep '^#' "$work/chains.txt" | sed 's/^# //'
plusargs=()
while read -r index length invert clock tiles flops; do
  [[ $index == "#" ]] && continue
  plusargs+=("+length$index=$length" "+invert$index=$invert" "+pclk$index=$([[ $clock == pclk ]] && echo 1 || echo 0)")
  printf 'chain %s  %-4s  %2s tiles  %5s top flops\n' "$index" "$clock" "$tiles" "$flops"
done < "$work/chains.txt"
[[ ${#plusargs[@]} -eq $((3 * chains)) ]] || fail "chains.txt is incomplete"

# ----------------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------------
# Cells come from the slow-corner Liberty, which gives every function, and
# the clock gate from the tile's own model.
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
reads=""
for vt in LVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
               OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    reads+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_$group; "
  done
done
reads+="read_liberty -ignore_miss_func $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; "
yosys -q -l "$work/cells.log" -p "$reads write_verilog -noattr $work/cells.v" > /dev/null ||
  fail "yosys could not write the cell models"

# The SRAMs hold no flop of any chain, so their ports from the kit's Liberty
# are enough. The outputs stay undriven and only reach functional inputs.
srams="fakeram7_256x32 fakeram7_64x21 fakeram_256x64"
reads=""
for sram in $srams; do
  reads+="read_liberty -lib $libs/$sram.lib; "
done
yosys -q -l "$work/srams.log" -p "$reads write_verilog -noattr -blackboxes $work/srams.v" > /dev/null ||
  fail "yosys could not write the SRAM shells"
for sram in $srams; do
  grep -q "^module $sram(" "$work/srams.v" || fail "no shell for $sram"
done
echo "SRAM macros ($srams) are empty modules for shifting"
echo "all 16 tiles are simulated from the tile netlist"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
rm -rf "$work/obj"
status=0
timeout 30m /usr/bin/time -f "%e %M" -o "$work/build.time" \
  verilator --binary --timing -j "$threads" -O1 -Wno-fatal -Wno-lint -Wno-style -Wno-PINMISSING \
  --top-module scan_top_tb -Mdir "$work/obj" \
  tests/scan_top/scan_top_tb.sv tests/scan/icg_models.v \
  "$work/cells.v" "$work/srams.v" "$top" "$tile" > "$work/build.log" 2>&1 || status=$?
if [[ $status -ne 0 ]]; then
  tail -n 20 "$work/build.log"
  [[ $status -eq 124 ]] && fail "the simulation build ran past 30 minutes"
  fail "the simulation did not build"
fi
read -r build_seconds build_kb < <(tail -n 1 "$work/build.time")

status=0
timeout 30m /usr/bin/time -f "%e %M" -o "$work/run.time" \
  "$work/obj/Vscan_top_tb" "${plusargs[@]}" +seed=7 > "$work/run.log" 2>&1 || status=$?
[[ $status -eq 124 ]] && fail "the simulation ran past 30 minutes"
read -r run_seconds run_kb < <(tail -n 1 "$work/run.time")
grep -v '^-' "$work/run.log"
awk -v bs="$build_seconds" -v bk="$build_kb" -v rs="$run_seconds" -v rk="$run_kb" \
  'BEGIN { printf "build %.0f s, %.1f GB peak, simulation %.0f s, %.0f MB peak\n", bs, bk / 1048576, rs, rk / 1024 }'
if ! grep -qx "SCAN PASS" "$work/run.log" || grep -q "SCAN FAIL" "$work/run.log"; then
  fail "see $work/run.log"
fi
