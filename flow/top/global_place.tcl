# ----------------------------------------------------------------------------
# global_place.tcl  Global placement of the slice top
# ----------------------------------------------------------------------------
set ::env(STAGE_INPUT) 3_pins.odb
source $::env(FLOW_DIR)/common.tcl

set summary [open $::env(REPORTS_DIR)/4_place_summary.rpt w]
log_stage $summary synthesis

# Synthesis buffers
# They are removed, so that repair buffers the placed nets. The scan output
# buffers stay, because a removed one would join its port to a flop's net.
set scan_buffers [get_cells scan_out*_buffer]
set_dont_touch $scan_buffers
remove_buffers
unset_dont_touch $scan_buffers

# Placement
# Timing-driven placement stalled for over ten minutes in its first virtual
# repair at 100,000 cells, so placement is routability driven and timing is
# left to the repair steps after it.
# Cache fences, when set, hold only during global placement: repair buffers
# join no group, and legalisation failed with the fences still in place.
set fenced [expr {[info exists ::env(CACHE_FENCE_HALF_HEIGHT_UM)] && $::env(CACHE_FENCE_HALF_HEIGHT_UM) ne ""}]
if {$fenced} {
  source $::env(FLOW_DIR)/regions.tcl
}
global_placement -density $::env(PLACE_DENSITY) -routability_driven
if {$fenced} {
  foreach region [[ord::get_db_block] getRegions] {
    foreach group [$region getGroups] {
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# A and C port registers
# The placer pulls the link registers towards the dispatcher and collector
# at the spine centre, away from the channels that the links climb. Each
# register that meets a link pin directly, or through one inverter, moves to
# the foot of the spine above its pin, and detailed placement legalizes it.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set foot [expr {[[$block getCoreArea] yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match {[ac]_*} [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set pin_x [[$bterm getBBox] xCenter]
  set terms [$net getITerms]
  if {[$bterm getIoType] eq "OUTPUT"} {
    set terms {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match INV* [[$inst getMaster] getName]]} {
        set terms [[[$inst findITerm A] getNet] getITerms]
      } else {
        set terms [list $iterm]
      }
    }
  }
  foreach iterm $terms {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "D"} continue
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    $inst setLocation [expr {$pin_x / $site_width * $site_width}] $foot
    incr moved
  }
}
puts "place: $moved A and C port registers moved to the foot of the spine"
estimate_parasitics -placement
log_stage $summary global_placement
close $summary

write_db $::env(STAGE_DIR)/4_1_global.odb
