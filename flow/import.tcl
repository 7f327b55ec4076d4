# ----------------------------------------------------------------------------
# import.tcl  Synthesized netlist into a database, with first timing
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_cells
read_verilog $::env(STAGE_DIR)/1_synth.v
link_design $::env(DESIGN_NAME)

read_constraints
check_constraints 1_synth
report_stage 1_synth

write_db $::env(STAGE_DIR)/1_synth.odb
