# ----------------------------------------------------------------------------
# final.tcl  Fill, final database, netlist, parasitics and timing
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_design $::env(STAGE_DIR)/9_eco.odb
set_routing
set ::clock_tree_built 1
read_constraints
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE_DIR)

# Fill
# Every gap of every row gets a filler, so that the wells and implants run
# unbroken. Taps stay where the floorplan put them.
filler_placement -prefix FILLER_ $::env(FILL_CELLS)
check_placement -verbose -report_file_name $reports/6_final_legality.rpt
global_connect

# The rows are full when the row cells cover the row area exactly.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {abs($cell_area - $row_area) > 1e-6 * $row_area} {
  error "fill: row cells cover [format %.4f [expr {$cell_area / $row_area}]] of the rows"
}

# Checks
check_supplies
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports/6_final_$net.rpt
}

# Database, DEF and netlist
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $stage/6_final.odb
write_def $stage/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage/6_final.v

# Parasitics
# The kit has one set of extraction rules, so both corners get the same
# parasitics, each written under its own name.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  write_spef $stage/$::env(DESIGN_NAME)_$corner.spef
}
foreach corner {slow fast} {
  read_spef -corner $corner $stage/$::env(DESIGN_NAME)_$corner.spef
}

# Reports
check_constraints 6_final
report_stage 6_final
report_vt 6_final
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
