# ----------------------------------------------------------------------------
# global_place.tcl  Global placement of the slice top
# ----------------------------------------------------------------------------
set ::env(STAGE_INPUT) 3_pins.odb
source $::env(FLOW_DIR)/common.tcl

set summary [open $::env(REPORTS_DIR)/4_place_summary.rpt w]
log_stage $summary synthesis

# Synthesis buffers
# They are removed, so that repair buffers the placed nets.
remove_buffers

# Placement
# Timing-driven placement stalled for over ten minutes in its first virtual
# repair at 100,000 cells, so placement is routability driven and timing is
# left to the repair steps after it.
global_placement -density $::env(PLACE_DENSITY) -routability_driven
estimate_parasitics -placement
log_stage $summary global_placement
close $summary

write_db $::env(STAGE_DIR)/4_1_global.odb
