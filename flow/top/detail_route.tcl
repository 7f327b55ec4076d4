# ----------------------------------------------------------------------------
# detail_route.tcl  Bounded detailed route of the top
# ----------------------------------------------------------------------------
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE_DIR)
set_thread_count $::env(THREADS)
read_db $stage/6_1_grt.odb

# Overflow gate
# Detailed routing starts only on a global route whose overflow is small,
# because the router would spend its iterations on the overflowed nets.
set file [open $reports/6_grt_summary.rpt]
set text [read $file]
close $file
if {![regexp {overflow markers (\d+)} $text -> overflow]} {
  error "route: no overflow count in $reports/6_grt_summary.rpt"
}
if {$overflow > $::env(MAX_OVERFLOW)} {
  error "route: global route left $overflow overflow markers, more than $::env(MAX_OVERFLOW)"
}
if {![grt::have_routes]} {
  error "route: 6_1_grt.odb holds no global route"
}

# Route
# The iterations are capped so that the run ends in bounded time, and the
# markers left are reported rather than routed away.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set start [clock seconds]
detailed_route -output_drc $reports/6_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -save_guide_updates -verbose 1
set markers [drt::detailed_route_num_drvs]
set minutes [expr {([clock seconds] - $start) / 60.0}]

# ASAP7's technology LEF carries no antenna rules, so this is expected to
# find nothing. It runs so that a rule added to the kit is seen.
set antenna_violations [check_antennas -report_file $reports/6_route_antennas.rpt]

set file [open $reports/6_route.rpt w]
puts $file [format "%-20s %d" "router markers" $markers]
puts $file [format "%-20s %d" "antenna violations" $antenna_violations]
puts $file [format "%-20s %d" "iterations" $::env(ROUTE_ITERATIONS)]
puts $file [format "%-20s %.1f" "minutes" $minutes]
close $file
puts "route: $markers router markers after $::env(ROUTE_ITERATIONS) iterations in [format %.1f $minutes] min"

write_db $stage/6_2_route.odb
