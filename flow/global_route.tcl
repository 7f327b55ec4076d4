# ----------------------------------------------------------------------------
# global_route.tcl  Global route, congestion report and repair on its wires
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/7_cts.odb
set_routing
set ::clock_tree_built 1
read_constraints
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)

# Route
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/8_grt_congestion.rpt -verbose

# Repair on global-route parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
limit_vt $::env(FAST_VT_SUFFIX) $::env(FAST_VT_LIMIT) $::env(SLOW_VT_SUFFIX) -global_routing
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)

# Reroute what repair moved
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/8_grt_congestion_repair.rpt
check_placement -verbose -report_file_name $reports/8_grt_legality.rpt
global_connect

# Checks and reports
estimate_parasitics -global_routing
check_constraints 8_grt
check_supplies
check_macros
report_stage 8_grt
report_vt 8_grt

write_db $::env(STAGE_DIR)/8_grt.odb
