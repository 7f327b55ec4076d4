# ----------------------------------------------------------------------------
# final.tcl  Fill, final database, netlist, parasitics and timing of the top
# ----------------------------------------------------------------------------
# The input is the second pass of the fix stage: the ECO stage's layout,
# repaired and routed again on the detailed route's parasitics, with the
# fix stage's edits on its own extraction, twice.
set ::env(STAGE_INPUT) 6_5_fix2.odb
set ::env(CLOCK_TREE_BUILT) 1
source $::env(FLOW_DIR)/common.tcl

set reports $::env(REPORTS_DIR)
set stage $::env(STAGE_DIR)

# Fill
# Every gap of every spine row gets a filler, so that wells and implants run
# unbroken. The fillers carry only the M1 rails.
filler_placement -prefix FILLER_ $::env(FILL_CELLS)
check_placement -verbose
global_connect

# Database, DEF and netlist
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $stage/6_final.odb
write_def $stage/6_final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage/6_final.v

# Parasitics
# The kit has one set of extraction rules, so both corners get the same
# parasitics, each written under its own name and read back by corner.
set start [clock seconds]
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner {slow fast} {
  write_spef $stage/$::env(DESIGN_NAME)_$corner.spef
}
puts "final: extraction in [expr {[clock seconds] - $start}] s"
foreach corner {slow fast} {
  read_spef -corner $corner $stage/$::env(DESIGN_NAME)_$corner.spef
}

# Reports
set summary [open $reports/6_final_summary.rpt w]
log_stage $summary final
close $summary
report_clock_skew -digits 1 > $reports/6_final_skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/6_final_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/6_final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/6_final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
