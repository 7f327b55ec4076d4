# ----------------------------------------------------------------------------
# mode_report.tcl  Timing of a stage database in another mode
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/$::env(REPORT_STAGE).odb
set_routing
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
if {$::clock_tree_built} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
read_constraints

# Routed stages bring their extracted parasitics.
if {[info exists ::env(REPORT_SPEF)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(REPORT_SPEF)_$corner.spef
  }
} else {
  estimate_parasitics -placement
}

# Constraints that match nothing stop this report as they stop a stage. The
# unconstrained check is left out, because OpenSTA passes no clock edge
# through a clock gate whose test enable is held high, and so leaves the
# registers behind every gate unclocked in shift.
report_stage $::env(REPORT_STAGE)_$::env(REPORT_MODE)
