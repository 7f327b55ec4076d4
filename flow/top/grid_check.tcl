# ----------------------------------------------------------------------------
# grid_check.tcl  Connectivity of the top power grid
# ----------------------------------------------------------------------------
# The check takes minutes at this size, so it runs beside the flow rather
# than inside the grid stage.
read_db $::env(STAGE_DIR)/3_pins.odb
check_power_grid -net VDD -error_file $::env(REPORTS_DIR)/3_grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(REPORTS_DIR)/3_grid_VSS.rpt
