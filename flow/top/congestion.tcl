# ----------------------------------------------------------------------------
# congestion.tcl  Global route estimate of the placed top
# ----------------------------------------------------------------------------
set ::env(STAGE_INPUT) 4_place.odb
source $::env(FLOW_DIR)/common.tcl

set reports $::env(REPORTS_DIR)

# Routing layers
# Top signals may use M2 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file $reports/4_route_overflow.rpt
write_guides $::env(STAGE_DIR)/4_route.guide

# Timing on routed estimates
estimate_parasitics -global_routing
set summary [open $reports/4_route_summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "global_route  %-5s setup WNS %9.1f ps  TNS %12.1f ps  hold WNS %9.1f ps" \
    $corner [sta::worst_slack -corner $corner -max] \
    [sta::total_negative_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
close $summary
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/4_route_setup.rpt
