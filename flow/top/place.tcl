# ----------------------------------------------------------------------------
# place.tcl  Repair and detailed placement of the slice top
# ----------------------------------------------------------------------------
set ::env(STAGE_INPUT) 4_2_stitch.odb
source $::env(FLOW_DIR)/common.tcl

set reports $::env(REPORTS_DIR)
set summary [open $reports/4_place_summary.rpt a]
estimate_parasitics -placement
log_stage $summary scan_stitch

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------
# Every port that switches gets a buffer of its own beside the pin. The A
# and C pins sit on the south edge beyond the tile row, 105 um from the
# spine, and in P11 the default BUFx2 drove that wire to c_data[39] in 95 ps
# (24.5 fF); PORT_BUFFER, when set, names a stronger buffer.
set port_buffer_args {}
if {[info exists ::env(PORT_BUFFER)] && $::env(PORT_BUFFER) ne ""} {
  set port_buffer_args [list -buffer_cell $::env(PORT_BUFFER)]
}
buffer_ports -inputs -outputs {*}$port_buffer_args
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_L/L
# Repeaters every 250 um at most: left to itself, repair ended broadcasts to
# far tiles with a single wire of about 1 ns.
repair_design -max_wire_length $::env(MAX_WIRE_UM)
detailed_placement
estimate_parasitics -placement
log_stage $summary repair_design

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Setup is repaired at both corners. Hold waits for the clock tree, since
# ideal clocks hide the SRAM and tile clock arrivals.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
log_stage $summary repair_timing
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/4_place_setup.rpt
report_checks -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
  -format end > $reports/4_place_endpoints.rpt
set starts {}
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 20000 \
    -endpoint_path_count 1 -slack_max 0] {
  dict incr starts [get_full_name [get_property $path startpoint]]
}
set file [open $reports/4_place_startpoints.rpt w]
puts $file "Startpoints of failing setup endpoints at the slow corner, by endpoint count"
foreach {name count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $starts] 0 59] {
  puts $file [format "%7d  %s" $count $name]
}
close $file
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/4_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_drv.rpt
report_cell_usage -file $reports/4_place_cells.rpt

write_db $::env(STAGE_DIR)/4_place.odb
write_def $::env(STAGE_DIR)/4_place.def
