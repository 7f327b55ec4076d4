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
# Their input nets are held too: the timing-driven mode's virtual repair
# stops with RSZ-3006 when it buffers a net whose load is held (run P9a, with
# a taller spine).
set scan_buffers [get_cells scan_out*_buffer]
set_dont_touch $scan_buffers
remove_buffers
set scan_nets [get_nets -of_objects [get_pins -of_objects $scan_buffers -filter "direction == input"]]
set_dont_touch $scan_nets

# Placement
# Placement is routability driven, and timing driven when
# GPL_TIMING_OVERFLOWS lists the overflows at which the placer reweights the
# critical nets. In P2 the first virtual repair of the timing-driven mode
# stalled for over ten minutes; on the netlist of P5 two reweights took 4 to
# 5 minutes, and setup TNS after repair fell from -15,092 to -3,911 ps.
# Cache fences, when set, hold only during global placement: repair buffers
# join no group, and legalisation failed with the fences still in place.
set fenced [expr {[info exists ::env(CACHE_FENCE_HALF_HEIGHT_UM)] && $::env(CACHE_FENCE_HALF_HEIGHT_UM) ne ""}]
if {$fenced} {
  source $::env(FLOW_DIR)/regions.tcl
}
set timing_driven [expr {[info exists ::env(GPL_TIMING_OVERFLOWS)] && $::env(GPL_TIMING_OVERFLOWS) ne ""}]
set gpl_args [list -density $::env(PLACE_DENSITY) -routability_driven]
if {$timing_driven} {
  lappend gpl_args -timing_driven -timing_driven_net_reweight_overflow $::env(GPL_TIMING_OVERFLOWS)
}
set start [clock seconds]
global_placement {*}$gpl_args
puts "place: global placement ($gpl_args) took [expr {[clock seconds] - $start}] s"

# The timing-driven mode keeps the buffers of its last virtual repair. They
# follow the netlist's scan order, which the stitch then replaces: in the
# first timing-driven run the buffers of scan_out[4]'s old net stayed along
# its old route, 1,000 um east of the new chain end (-1,070 ps). They are
# removed again, and repair buffers the placed nets as before. The scan
# output buffers stay untouched until here, because the virtual repair would
# otherwise replace them, and the stitch looks for them by name.
if {$timing_driven} {
  remove_buffers
}
unset_dont_touch $scan_buffers
unset_dont_touch $scan_nets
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
# An input that reaches more than one register is left alone: the sixteen
# lookahead entries behind their clock gates each take the A data directly,
# and in P13 this step stacked about 1,040 of them over the 22 um of the
# spine's foot above the A pins, where 2,273 of the route's 2,318 markers
# stood.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set foot [expr {[[$block getCoreArea] yMin] + 2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set moved 0
set shared 0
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
  set registers {}
  foreach iterm $terms {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[$bterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] ne "D"} continue
    if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} continue
    lappend registers $inst
  }
  if {[llength $registers] > 1} {
    incr shared
    continue
  }
  foreach inst $registers {
    $inst setLocation [expr {$pin_x / $site_width * $site_width}] $foot
    incr moved
  }
}
puts "place: $moved A and C port registers moved to the foot of the spine, $shared ports with several registers left"
estimate_parasitics -placement
log_stage $summary global_placement
close $summary

write_db $::env(STAGE_DIR)/4_1_global.odb
