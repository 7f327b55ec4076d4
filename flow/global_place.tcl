# ----------------------------------------------------------------------------
# global_place.tcl  Timing-driven global placement of the tile
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/4_pdn.odb
set_routing
read_constraints
set_dont_use $::env(DONT_USE_CELLS)

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven \
  -pad_left $::env(PLACE_PAD) -pad_right $::env(PLACE_PAD)

write_db $::env(STAGE_DIR)/5_1_global.odb
