# ----------------------------------------------------------------------------
# pdn.tcl  Power grid of the slice top from M1 to M9
# ----------------------------------------------------------------------------
# PDN_INPUT names another database of the same floorplan, whose grid is then
# taken off and built again (for a look at a grid on a placed layout).
if {[info exists ::env(PDN_INPUT)]} {
  read_db $::env(PDN_INPUT)
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
} else {
  read_db $::env(STAGE_DIR)/2_floorplan.odb
}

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
set m8_width  $::env(M8_STRAP_WIDTH)
set m8_pitch  $::env(M8_STRAP_PITCH)
set bump      $::env(BUMP_PITCH_UM)

define_pdn_grid -name spine -voltage_domains CORE -pins M9
add_pdn_stripe -grid spine -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid spine -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_pitch $::env(SPINE_M5_PITCH)
add_pdn_stripe -grid spine -layer M5 -width 0.12 -pitch $m5_pitch \
  -spacing [expr {$m5_pitch / 2.0 - 0.12}] -offset 2.7
add_pdn_stripe -grid spine -layer M6 -width 0.288 -pitch 10.8 -spacing 5.112 -offset 2.7
add_pdn_stripe -grid spine -layer M7 -width $m7_width -pitch $m7_pitch \
  -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid spine -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset 2.7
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
# The edge pins go up on M7 over the tiles between these straps, 2.4 um
# clear of each (pins.py), so the tiles keep a pitch of their own
# (M7_TILE_PITCH): at 10.8 um the straps left so few free columns that the
# C port's pins spread over 450 um of the south edge in P10, and c_ready
# reached the far port registers 155 ps late.
set m7_tile_pitch $::env(M7_TILE_PITCH)
define_pdn_grid -macro -name tiles -cells merge_tile -grid_over_boundary \
  -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid tiles -layer M7 -width $m7_width -pitch $m7_tile_pitch \
  -spacing [expr {$m7_tile_pitch / 2.0 - $m7_width}] -offset $m7_offset
add_pdn_stripe -grid tiles -layer M8 -width $m8_width -pitch $m8_pitch \
  -spacing [expr {$m8_pitch / 2.0 - $m8_width}] -offset 2.7
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------
# The SRAM supplies are M4 bars across the macro. Dense M5 straps pick them up
# and meet the spine's M6 straps. An SRAM draws its current from a few square
# microns (0.5 mW in the 5.5 x 11.2 um of a tag SRAM, by the integration
# notes' estimate), which the spine's M6 straps, one of each rail across a tag
# SRAM, carried to M7 straps 21.6 um apart: an estimate on the placed layout
# of run P8 gave the tag SRAMs 8.4% of drop with the grid of P8. So each SRAM
# gets M6 straps of its own (SRAM_M6_PITCH, TAG_M6_PITCH for the tags) and M7
# straps (SRAM_M7_PITCH) that reach the M8 straps above it. Zero leaves a
# layer out.
proc sram_grid {name cells m6_pitch m7_pitch m7_width} {
  define_pdn_grid -macro -name $name -cells $cells -voltage_domains CORE -halo {1 1 1 1} \
    -grid_over_boundary
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -pitch 2.16 -spacing 0.96 -offset 0.5
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  if {$m6_pitch > 0} {
    add_pdn_stripe -grid $name -layer M6 -width 0.288 -pitch $m6_pitch \
      -spacing [expr {$m6_pitch / 2.0 - 0.288}] -offset 0.5
  }
  if {$m7_pitch > 0} {
    add_pdn_stripe -grid $name -layer M7 -width $m7_width -pitch $m7_pitch \
      -spacing [expr {$m7_pitch / 2.0 - $m7_width}] -offset 0.3
    add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $name -layers {M7 M8} -cut_pitch 0.078
  }
}
sram_grid srams {fakeram7_256x32 fakeram_256x64} $::env(SRAM_M6_PITCH) $::env(SRAM_M7_PITCH) $m7_width
sram_grid tags fakeram7_64x21 $::env(TAG_M6_PITCH) $::env(SRAM_M7_PITCH) $m7_width

pdngen

if {[info exists ::env(PDN_OUTPUT)]} {
  write_db $::env(PDN_OUTPUT)
} else {
  write_db $::env(STAGE_DIR)/3_pdn.odb
}
