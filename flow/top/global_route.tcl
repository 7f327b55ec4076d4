# ----------------------------------------------------------------------------
# global_route.tcl  Global route, congestion and repair of the top
# ----------------------------------------------------------------------------
# GRT_REUSE_ROUTE=1 starts from the route that an earlier run of this stage
# wrote (6_1_grt_route.odb) and repeats only what follows it; the make flow
# leaves it unset.
set reuse [expr {[info exists ::env(GRT_REUSE_ROUTE)] && $::env(GRT_REUSE_ROUTE)}]
set ::env(STAGE_INPUT) [expr {$reuse ? "6_1_grt_route.odb" : "5_cts.odb"}]
set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/common.tcl

set reports $::env(REPORTS_DIR)
set summary [open $reports/6_grt_summary.rpt w]

# Routing layers
# Top signals may use M2 to M7. M8 and M9 carry only the grid.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
file delete $reports/6_grt_overflow_repair.rpt
if {$reuse} {
  if {![grt::have_routes]} {
    error "grt: 6_1_grt_route.odb holds no global route"
  }
  puts "grt: route of an earlier run reused"
} else {
  file delete $reports/6_grt_overflow.rpt
  set start [clock seconds]
  # Resistance-aware layer assignment, when set, moves long nets off the thin
  # lower layers: in P5 the broadcasts and clock leaves came out far slower at
  # global route than the placement estimate had them, and in P12n the route
  # left M7 at 3% of its tracks. On P12n's tree it took the route from
  # -506.3 ps to -150.2 ps (P12a).
  set grt_args {}
  if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
    lappend grt_args -resistance_aware
  }
  global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose \
    -congestion_report_file $reports/6_grt_overflow.rpt {*}$grt_args
  puts "grt: routed in [expr {[clock seconds] - $start}] s"
  write_guides $::env(STAGE_DIR)/6_grt.guide
  write_db $::env(STAGE_DIR)/6_1_grt_route.odb
}
estimate_parasitics -global_routing
log_stage $summary global_route

# ----------------------------------------------------------------------------
# Repair on routed parasitics
# ----------------------------------------------------------------------------
# Repair here runs only when GRT_REPAIR is 1; the run otherwise goes to
# detailed routing with the slack it has. In P2, repair_design on the 144,710
# nets of the routed top made no visible progress in 20 minutes; in P12r it
# ended in 25 minutes and took the worst path from -506.3 to -291.4 ps.
# GRT_REPAIR_STEPS, when set, names the steps to run instead of all three
# ("hold", or "setup hold"): the tree step repairs hold on the placement
# estimate, and in P8 global route moved the registers' clock arrivals by up
# to 280 ps, which left hold at -190.7 ps against -162.8 ps after the tree.
set repair_steps {design setup hold}
if {[info exists ::env(GRT_REPAIR_STEPS)] && $::env(GRT_REPAIR_STEPS) ne ""} {
  set repair_steps $::env(GRT_REPAIR_STEPS)
}
if {$::env(GRT_REPAIR)} {
  set start [clock seconds]
  if {"design" in $repair_steps} {
    repair_design -max_wire_length $::env(MAX_WIRE_UM)
  }
  if {"setup" in $repair_steps} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT)
  }
  if {"hold" in $repair_steps} {
    if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
      unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
    }
    # The nets of the ports are held: in P13, hold repair put a buffer on
    # the input net fill_rsp_data[10], and the incremental route of that net
    # stopped the run (GRT-0183, heap underflow in 3D maze routing). Each
    # input has its port buffer, after which repair may add delay.
    set port_nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set net [$bterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        $net setDoNotTouch 1
        lappend port_nets $net
      }
    }
    puts "grt: [llength $port_nets] port nets held during hold repair"
    # As after the tree, the repair stops with RSZ-0060 at its cap and keeps
    # what it has inserted.
    if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
           -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "grt: hold repair reached its cap of $::env(HOLD_BUFFER_PERCENT)% ($message)"
    }
    foreach net $port_nets {
      $net setDoNotTouch 0
    }
  }
  puts "grt: repair ($repair_steps) in [expr {[clock seconds] - $start}] s"

  # Reroute what repair moved
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/6_grt_overflow_repair.rpt
  check_placement -verbose
  global_connect
  estimate_parasitics -global_routing
  log_stage $summary repair
} else {
  puts $summary "repair             not run (GRT_REPAIR 0)"
}

# Overflow markers of the last route, which detailed routing is held to
set overflow_file $reports/6_grt_overflow_repair.rpt
if {![file exists $overflow_file]} {
  set overflow_file $reports/6_grt_overflow.rpt
}
# The router writes the report only when overflow is left, so a missing
# report counts as no overflow once global_route has returned.
if {[file exists $overflow_file]} {
  set file [open $overflow_file]
  set markers [regexp -all {violation type} [read $file]]
  close $file
} else {
  set markers 0
  set overflow_file "no report written"
}
puts $summary [format "%-18s overflow markers %d (%s)" overflow $markers [file tail $overflow_file]]
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew -digits 1 > $reports/6_grt_skew.rpt
source $::env(FLOW_DIR)/clock_report.tcl
report_register_arrivals $reports/6_grt_arrivals.rpt slow 5 100
report_checks -path_delay max -corner slow -format end -slack_max 0 -group_path_count 100000 \
  -endpoint_path_count 1 > $reports/6_grt_endpoints.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/6_grt_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/6_grt_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_grt_drv.rpt

write_db $::env(STAGE_DIR)/6_1_grt.odb
