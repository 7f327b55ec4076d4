# ----------------------------------------------------------------------------
# eco.tcl  Threshold swaps chosen on the routed tile
# ----------------------------------------------------------------------------
# An LVT cell and its SLVT twin share footprint and pins, so a swap needs no
# new placement or routing. Cells on the paths that miss the target slack
# move to SLVT, round by round, against extracted parasitics.
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/9_route.odb
set_routing
set ::clock_tree_built 1
read_constraints
# Parasitics
# Extraction annotates only the current corner, so its result is written
# once and read back into each corner, as the final stage does.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/9_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(STAGE_DIR)/9_eco.spef
}

set target $::env(ECO_SETUP_TARGET_PS)
set block [ord::get_db_block]
set db [ord::get_db]
set swapped 0
set swaps {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $target -group_path_count 500 \
               -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set insts {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      set inst [$pin instance]
      if {$inst eq "NULL"} {
        continue
      }
      set inst [sta::sta_to_db_inst $inst]
      if {$inst ne "NULL"} {
        dict set insts $inst 1
      }
    }
  }
  set round_swaps 0
  foreach inst [dict keys $insts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base] || [regexp {^(SDF|ICG|DFF)} $master]} {
      continue
    }
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    if {$twin eq "NULL"} {
      continue
    }
    $inst swapMaster $twin
    lappend swaps "[$inst getName] [$twin getName]"
    incr round_swaps
  }
  puts "eco: round $round, [llength $paths] endpoints under $target ps, $round_swaps cells to SLVT"
  incr swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}

# Result
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts "eco: $swapped cells swapped, setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
report_vt 9_eco
if {$hold < 0} {
  error "eco: the swaps break hold ([format %.1f $hold] ps)"
}
# Extraction dropped the router's patches from this session's database, so
# the swaps are written out and applied to the routed database afresh.
set file [open $::env(STAGE_DIR)/9_eco_swaps.txt w]
puts $file [join $swaps \n]
close $file
