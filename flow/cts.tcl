# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, port budgets on the built tree, repair
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/6_place.odb
set_routing
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5
# at 19.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
estimate_parasitics -placement

# Tree
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_skew -digits 1 > $::env(REPORTS_DIR)/7_cts_skew.rpt

# Port budgets move to the mean register arrival of the built tree, so the
# SDC is read again before repair.
set ::clock_tree_built 1
read_constraints

# Repair
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
limit_vt $::env(FAST_VT_SUFFIX) $::env(FAST_VT_LIMIT) $::env(SLOW_VT_SUFFIX)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
detailed_placement
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/7_cts_legality.rpt
global_connect

# Checks and reports
estimate_parasitics -placement
check_constraints 7_cts
check_supplies
check_macros
report_stage 7_cts
report_vt 7_cts
report_clock_skew -digits 1 >> $::env(REPORTS_DIR)/7_cts_skew.rpt

write_db $::env(STAGE_DIR)/7_cts.odb
