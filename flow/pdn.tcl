# ----------------------------------------------------------------------------
# pdn.tcl  Tile power grid from the rails up to M6 straps
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/common.tcl
read_db $::env(STAGE_DIR)/3_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# The grid ends on M6 straps, which are the block pins that the top reaches
# from M7.
define_pdn_grid -name tile -voltage_domains CORE -pins M6

# Rails
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps
add_pdn_stripe -grid tile -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid tile -layer M6 -width 0.288 -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset $::env(PDN_M6_OFFSET)

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

pdngen
global_connect

# Checks
check_supplies
check_macros
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/4_pdn_$net.rpt
}

write_db $::env(STAGE_DIR)/4_pdn.odb
