# ----------------------------------------------------------------------------
# detail_route.tcl  Detailed route on M2 to M6 and antenna check
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/8_grt.odb
set_routing
set ::clock_tree_built 1
read_constraints
set reports $::env(REPORTS_DIR)

if {![grt::have_routes]} {
  error "route: 8_grt.odb holds no global route"
}

# Route
detailed_route -output_drc $reports/9_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1
set markers [drt::detailed_route_num_drvs]

# Antennas
# ASAP7's technology LEF carries no antenna rules, so this is expected to
# find nothing. It runs so that a rule added to the kit is seen.
set antenna_violations [check_antennas -report_file $reports/9_route_antennas.rpt]

# Checks and reports
set file [open $reports/9_route.rpt w]
puts $file "router markers     $markers"
puts $file "antenna violations $antenna_violations"
close $file
puts "route: $markers router markers, $antenna_violations antenna violations"
if {$markers > 0} {
  write_db $::env(STAGE_DIR)/9_route_failed.odb
  error "route: $markers router markers left, see $reports/9_route_drc.rpt"
}

write_db $::env(STAGE_DIR)/9_route.odb
