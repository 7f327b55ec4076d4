# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the slice top from M1 to M9
# ----------------------------------------------------------------------------
read_db $::env(STAGE_DIR)/2_floorplan.odb

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Spine grid
# ----------------------------------------------------------------------------
# M5 and M6 straps alternate VDD and VSS every 5.4 um and stay inside the
# spine. M6 is the broadcast layer, so its straps are kept narrow.
# M9 runs at the bump pitch with one net under each bump column, and becomes
# the block's supply pins.
set m7_width  $::env(M7_STRAP_WIDTH)
set m7_pitch  $::env(M7_STRAP_PITCH)
set m7_offset $::env(M7_STRAP_OFFSET)
set bump      $::env(BUMP_PITCH_UM)

define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M5 -width 0.12 -pitch 10.8 -spacing 5.28 -offset 2.7
add_pdn_stripe -grid spine -layer M6 -width 0.288 -pitch 10.8 -spacing 5.112 -offset 2.7
add_pdn_stripe -grid spine -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid spine -layer M8 -width 1.6 -pitch 21.6 -spacing 9.2 -offset 2.7
add_pdn_stripe -grid spine -layer M9 -width 1.6 -pitch $bump \
  -spacing [expr {$bump / 2.0 - 1.6}] -offset [expr {$bump / 2.0 - 0.8}] -extend_to_boundary

# V6 to V8 cuts at the default pitch break the deck's cut spacing, so the via
# arrays above M6 are spread out.
add_pdn_connect -grid spine -layers {M1 M2}
add_pdn_connect -grid spine -layers {M2 M5}
add_pdn_connect -grid spine -layers {M5 M6}
add_pdn_connect -grid spine -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid spine -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------
# Each tile brings VDD and VSS up to M6 straps. Its own M7 and M8 straps join
# them and reach the M9 straps that cross the tile.
define_pdn_grid -macro -name tiles -cells merge_tile -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid tiles -layer M8 -width 1.6 -pitch 21.6 -spacing 9.2 -offset 2.7
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supplies are M4 bars across the macro. Dense M5 straps pick them up
# and meet the spine's M6 straps, which cross every SRAM including the tags.
define_pdn_grid -macro -name srams -cells {fakeram7_256x32 fakeram7_64x21 fakeram_256x64} \
  -voltage_domains CORE -halo {1 1 1 1} -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -spacing 0.96 -offset 0.5
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $::env(STAGE_DIR)/3_pdn.odb
