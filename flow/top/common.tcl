# ----------------------------------------------------------------------------
# common.tcl  Corners, views and constraints of a top session
# ----------------------------------------------------------------------------
# Corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

# Database and constraints
# After the tree the port budgets count from the mean register arrival, so
# the stages from the tree on read the SDC with the tree marked as built.
read_db $::env(STAGE_DIR)/$::env(STAGE_INPUT)
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
}
read_sdc $::env(SDC_FILE)

# Parasitics estimate
# Signal nets keep the kit's correlated estimate. Run P3 set them on M4 to
# M6, which has half its resistance; the router then put long nets on M2 and
# M3, and setup fell from -394 ps after the tree to -884 ps at global route
# (one OA21x2 on the C port went from 252 to 592 ps). The tree is set on M5.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1
set_wire_rc -clock -layer M5

# Cells left to synthesis or barred
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

# ----------------------------------------------------------------------------
# Stage figures
# ----------------------------------------------------------------------------
# Slack at both corners, then standard cells without taps, their area and
# the share of SLVT cells, into the stage summary.
proc log_stage {summary step} {
  foreach corner {slow fast} {
    set line [format "%-18s %-5s setup WNS %9.1f ps  TNS %13.1f ps  hold WNS %8.1f ps" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
    puts $line
    puts $summary $line
  }
  set cells 0
  set slvt 0
  set buffers 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
    if {[string match BUF* [$master getName]]} {
      incr buffers
    }
  }
  set line [format "%-18s cells %d  buffers %d  area %.0f um2  SLVT %.1f%%" $step $cells $buffers \
    $area [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]]
  puts $line
  puts $summary $line
  flush $summary
}
