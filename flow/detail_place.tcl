# ----------------------------------------------------------------------------
# detail_place.tcl  Repair, legal placement and setup repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/5_place.odb
set_routing
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Ports and electrical rules
buffer_ports -buffer_cell $::env(PORT_BUFFER)
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach tie [list $::env(TIELO_CELL_PIN) $::env(TIEHI_CELL_PIN)] {
  lassign $tie cell pin
  set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 1 $lib/$cell/$pin
}

# Legalize
detailed_placement
estimate_parasitics -placement

# Setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
limit_vt $::env(FAST_VT_SUFFIX) $::env(FAST_VT_LIMIT) $::env(SLOW_VT_SUFFIX)

# Final legal placement
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/6_place_legality.rpt
global_connect

# Checks and reports
estimate_parasitics -placement
check_constraints 6_place
check_supplies
check_macros
report_stage 6_place
report_vt 6_place

write_def $::env(STAGE_DIR)/6_place.def
write_db $::env(STAGE_DIR)/6_place.odb
