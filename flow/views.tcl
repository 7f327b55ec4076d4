# ----------------------------------------------------------------------------
# views.tcl  Timing model of the routed tile at one corner
# ----------------------------------------------------------------------------
# Only this corner's Liberty is loaded, because with several corners in one
# session every model gets the slow corner's clock-to-output.
source $::env(FLOW_DIR)/common.tcl
set corner $::env(VIEW_CORNER)
set stage $::env(STAGE_DIR)
set name $::env(DESIGN_NAME)

read_db $stage/6_final.odb
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}

# Constraints and parasitics
# The flow's constraints give the clock port no driving cell, which the
# model would otherwise count into every arc.
set ::clock_tree_built 1
read_constraints
# The kit has one set of extraction rules: the typical view reads the
# parasitics written for the slow corner, which are the same.
read_spef $stage/${name}_[expr {$corner eq "typical" ? "slow" : $corner}].spef

# Model
write_timing_model -library_name ${name}_$corner -cell_name $name $stage/${name}_$corner.lib

# Abstract, netlist and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $stage/$name.lef
  write_verilog -remove_cells $::env(PHYSICAL_CELLS) $stage/$name.v
  write_sdc -no_timestamp $stage/$name.sdc
}

# Clock pin latency, for the top's tree
set file [open $::env(REPORTS_DIR)/views_$corner.rpt w]
puts $file "corner $corner"
puts $file "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $file "worst hold slack  [format %.1f [sta::worst_slack -min]] ps"
puts $file "mean clock arrival [format %.1f [mean_clock_arrival clk]] ps"
close $file
