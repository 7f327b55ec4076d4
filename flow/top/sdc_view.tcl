# ----------------------------------------------------------------------------
# sdc_view.tcl  Self-contained constraints of the routed slice, one mode
# ----------------------------------------------------------------------------
# The flow's constraint files take their port budgets from the sign-off
# tool's arrival procedures, which chip integration does not have. They are
# read here on the final database, with the tree marked as built, and
# written out with every budget resolved to a reference pin and a number.
# The slow corner alone, with its extraction, picks the reference pins.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_DIR)/$::env(STAGE_INPUT)
if {[info exists ::env(SDC_SPEF)]} {
  read_spef $::env(SDC_SPEF)
}

set ::clock_tree_built 1
source $::env(FLOW_DIR)/spgemm_slice_$::env(SDC_MODE).sdc

# write_sdc names no units, so the kit's ps and fF go in the first line
write_sdc -no_timestamp -digits 3 $::env(SDC_VIEW).body
set body [open $::env(SDC_VIEW).body]
set view [open $::env(SDC_VIEW) w]
puts $view "set_units -time ps -capacitance fF"
puts -nonewline $view [read $body]
close $view
close $body
file delete $::env(SDC_VIEW).body
