# ----------------------------------------------------------------------------
# eco.tcl  Repair and reroute of the routed top on extracted parasitics
# ----------------------------------------------------------------------------
# The stage runs in sessions named by ECO_PHASE: spef (parasitics of the
# detailed route, 6_2_route_CORNER.spef), repair (writes 6_3_eco_grt.odb)
# and route (writes 6_3_eco.odb). The final stage then fills, extracts and
# reports the result. A fourth phase, extract, reports the result without
# the final stage, for trials. The SPEF of both corners and the router
# together took 21 GB in one session.
set phase $::env(ECO_PHASE)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE_DIR)
set summary [open $reports/6_3_eco_summary.rpt [expr {$phase eq "spef" ? "w" : "a"}]]

proc log_minutes {summary step start} {
  set line [format "%-18s minutes %.1f" $step [expr {([clock seconds] - $start) / 60.0}]]
  puts $line
  puts $summary $line
  flush $summary
}

# Master, location and connections of every standard cell, by name. The
# master is kept without its Vt suffix beside the full name: the kit's L, SL
# and R cells share their layout, so a Vt swap moves no pin.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    set name [$master getName]
    regsub {_(L|SL|R)$} $name {} footprint
    dict set states [$inst getName] [list $footprint [$inst getLocation] [$inst getOrient] $pins $name]
  }
  return $states
}

# Hold slack through a pin at one corner, and the delay from in_pin to
# out_pin on that path: {slack delay}, or {} when no hold path passes.
proc trim_hold_path {in_pin out_pin corner} {
  set ends [find_timing_paths -through $out_pin -path_delay min -corner $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return {}
  }
  set end [lindex $ends 0]
  set in_time ""
  set out_time ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {$pin eq $in_pin} {
      set in_time [get_property $point arrival]
    } elseif {$pin eq $out_pin} {
      set out_time [get_property $point arrival]
    }
  }
  if {$in_time eq "" || $out_time eq ""} {
    return {}
  }
  return [list [get_property $end slack] [expr {$out_time - $in_time}]]
}

# The worst hold slack through out_pin over the corners, or "" if a corner
# has no hold path through it.
proc trim_hold_slack {in_pin out_pin corners} {
  set worst ""
  foreach corner $corners {
    set path [trim_hold_path $in_pin $out_pin $corner]
    if {$path eq ""} {
      return ""
    }
    set slack [lindex $path 0]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Hold buffers (named hold*) whose output fails setup, worst setup first.
# ladder lists the cells that may stand in such a buffer's place, shortest
# delay first, ending with the hold cells. Each buffer takes the shortest
# cell below its own that keeps its hold slack above keep_ps at every
# corner, tried one step at a time.
proc trim_hold_buffers {keep_ps corners ladder report_path} {
  # The platform bars the hold cells until hold repair frees them.
  set ladder_cells [get_lib_cells $ladder]
  unset_dont_use $ladder_cells
  set file [open $report_path w]
  puts $file [format "%-14s %-20s %9s  %s" buffer cell setup_ps "hold_ps/delay_ps by corner ([join $corners {, }]), new cell"]
  set candidates {}
  foreach inst [get_cells -quiet -hierarchical hold*] {
    if {[lsearch -exact $ladder [get_property $inst ref_name]] < 1} {
      continue
    }
    set slack [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
    if {$slack ne "" && $slack < 0} {
      lappend candidates [list [get_full_name $inst] $slack]
    }
  }
  set resized 0
  foreach candidate [lsort -real -index 1 $candidates] {
    set name [lindex $candidate 0]
    set inst [get_cells $name]
    set in_pin [get_pins -of_objects $inst -filter "direction == input"]
    set out_pin [get_pins -of_objects $inst -filter "direction == output"]
    set setup [get_property $out_pin slack_max]
    set cell [get_property $inst ref_name]
    if {$setup eq "" || $setup >= 0} {
      continue
    }
    set fields {}
    foreach corner $corners {
      set path [trim_hold_path $in_pin $out_pin $corner]
      if {$path eq ""} {
        lappend fields --
      } else {
        lappend fields [format "%.1f/%.1f" {*}$path]
      }
    }
    set best $cell
    for {set i [expr {[lsearch -exact $ladder $cell] - 1}]} {$i >= 0} {incr i -1} {
      set try [lindex $ladder $i]
      replace_cell $inst [lindex [get_lib_cells */$try] 0]
      set hold [trim_hold_slack $in_pin $out_pin $corners]
      if {$hold eq "" || $hold <= $keep_ps} {
        replace_cell $inst [lindex [get_lib_cells */$best] 0]
        break
      }
      set best $try
    }
    set action --
    if {$best ne $cell} {
      set action $best
      incr resized
    }
    puts $file [format "%-14s %-20s %9.1f  %s %s" $name $cell $setup [join $fields " "] $action]
  }
  set_dont_use [get_lib_cells [lrange $ladder 1 end]]
  puts $file "candidates [llength $candidates]  resized $resized"
  close $file
  return [list [llength $candidates] $resized]
}

if {$phase eq "spef"} {
  # --------------------------------------------------------------------------
  # Parasitics of the detailed route
  # --------------------------------------------------------------------------
  # The session writes no database, because extraction drops the router's
  # patches from it. Both corners get the same parasitics (one set of
  # extraction rules), each under its own name.
  set ::env(STAGE_INPUT) 6_2_route.odb
  set ::env(CLOCK_TREE_BUILT) 1
  source $::env(FLOW_DIR)/common.tcl
  set_thread_count $::env(THREADS)
  set start [clock seconds]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow fast} {
    write_spef $stage/6_2_route_$corner.spef
  }
  log_minutes $summary extraction $start
}

if {$phase eq "repair"} {
  set ::env(STAGE_INPUT) 6_2_route.odb
  set ::env(CLOCK_TREE_BUILT) 1
  source $::env(FLOW_DIR)/common.tcl
  set_thread_count $::env(THREADS)
  set block [ord::get_db_block]

  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
  set grt_args {}
  if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
    lappend grt_args -resistance_aware
  }

  # --------------------------------------------------------------------------
  # Extracted parasitics
  # --------------------------------------------------------------------------
  # The spef phase's files, one a corner. Extraction is not run here,
  # because it drops the router's patches from the database that this stage
  # writes.
  set start [clock seconds]
  foreach corner {slow fast} {
    read_spef -corner $corner $stage/6_2_route_$corner.spef
  }
  log_minutes $summary read_spef $start
  log_stage $summary extracted
  report_check_types -max_slew -max_capacitance -violators > $reports/6_3_eco_drv_before.rpt

  # Every signal wire is destroyed here rather than in the route phase, so
  # that repair sees no routed design. On a routed design repair_timing
  # estimates a changed net from its detailed wire, and on P15 it stopped
  # with GRT-0703 (no segment at a pin) on a wire that no longer reached a
  # pin of a resized or moved cell.
  set start [clock seconds]
  set destroyed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts $summary [format "%-18s wires destroyed %d" repair $destroyed]
  log_minutes $summary destroy_wires $start

  # Nets that repair creates or rewires get the placement estimate, while
  # the others keep the SPEF. Left without a source, the resizer gives a new
  # net no wire at all. No global route is loaded during repair: read back
  # from the router's guides the routes do not join every pin, so
  # repair_design stopped on them (RSZ-0074, net40341) and on P15
  # repair_timing stopped with GRT-0703 (no segment at a pin).
  est::set_parasitics_src placement
  set cells_before [cell_states $block]

  # --------------------------------------------------------------------------
  # Design rules
  # --------------------------------------------------------------------------
  set start [clock seconds]
  repair_design -max_wire_length $::env(MAX_WIRE_UM)
  log_minutes $summary repair_design $start
  log_stage $summary repair_design

  # --------------------------------------------------------------------------
  # Drivers left over their limits
  # --------------------------------------------------------------------------
  # repair_design judges a net by its own estimate of the wire, so a net
  # that the router detoured in the spine passes there while its SPEF breaks
  # the limit (in P13 the OR5x1 drivers of the tile answer nets, at up to
  # 57.94 fF against 46.08). The driver of every pin still over a limit gets
  # the strongest allowed cell of its family, the kit naming the drive after
  # the x.
  set start [clock seconds]
  report_check_types -max_slew -max_capacitance -violators > $reports/6_3_eco_drv_design.rpt
  set file [open $reports/6_3_eco_drv_design.rpt]
  set text [read $file]
  close $file
  set drivers [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  set barred [dict create]
  foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    dict set barred [get_name $cell] 1
  }
  set upsized 0
  foreach name [dict keys $drivers] {
    set inst [get_cells [string map {[ \\[ ] \\]} $name]]
    set cell [get_property $inst ref_name]
    if {![regexp {^(\w+?)x(\d+)(f?)_(ASAP7_\w+)$} $cell -> family drive suffix library]} {
      continue
    }
    set best ""
    foreach candidate [get_lib_cells -quiet */${family}x*${suffix}_$library] {
      set candidate_name [get_name $candidate]
      if {[regexp "^${family}x(\\d+)${suffix}_$library\$" $candidate_name -> candidate_drive]
          && $candidate_drive > $drive && ![dict exists $barred $candidate_name]} {
        set drive $candidate_drive
        set best $candidate
      }
    }
    if {$best ne "" && [replace_cell $inst $best]} {
      incr upsized
    }
  }
  set line [format "%-18s drivers %d  upsized %d" upsize_drivers [dict size $drivers] $upsized]
  puts $line
  puts $summary $line
  log_minutes $summary upsize_drivers $start
  log_stage $summary upsize_drivers

  # --------------------------------------------------------------------------
  # Clock leaves over the slew target
  # --------------------------------------------------------------------------
  # Sign-off limits the slew at the registers' clock pins at TT. On P14 four
  # pins were over it (62.5 ps against 60), each on a leaf buffer of the
  # register tree with nine loads; the same pins read 66.5 to 72.9 ps on the
  # SPEF at SS. The driver of every register clock pin over
  # ECO_CLOCK_SLEW_PS at SS takes the next buffer of ECO_CLOCK_BUFFERS. The
  # clock gates' own clock pins are not judged there and are left alone.
  set start [clock seconds]
  set clock_buffers $::env(ECO_CLOCK_BUFFERS)
  set clock_drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set clock_upsized 0
  foreach name [dict keys $clock_drivers] {
    set inst [get_cells [string map {[ \\[ ] \\]} $name]]
    set index [lsearch -exact $clock_buffers [get_property $inst ref_name]]
    if {$index >= 0 && $index + 1 < [llength $clock_buffers]
        && [replace_cell $inst [lindex [get_lib_cells */[lindex $clock_buffers [expr {$index + 1}]]] 0]]} {
      incr clock_upsized
    }
  }
  set line [format "%-18s drivers %d  upsized %d" clock_slew [dict size $clock_drivers] $clock_upsized]
  puts $line
  puts $summary $line
  log_minutes $summary clock_slew $start

  # --------------------------------------------------------------------------
  # Port registers far from the mean clock arrival
  # --------------------------------------------------------------------------
  # Moved before setup and hold repair, which then see their new clock.
  set start [clock seconds]
  source $::env(FLOW_DIR)/port_skew.tcl
  set moved [port_skew_repair $block clk slow $::env(ECO_PORT_SKEW_SKIP) $::env(ECO_PORT_SKEW_PS) \
    $::env(ECO_PORT_SKEW_RADIUS_UM) $::env(GATE_DELAY_BUFFER) $::env(ECO_GATE_DELAY_PS) $reports/6_3_eco_port_skew.rpt]
  set line [format "%-18s gate delay buffers and registers moved %d" port_skew $moved]
  puts $line
  puts $summary $line
  log_minutes $summary port_skew $start
  log_stage $summary port_skew


  # --------------------------------------------------------------------------
  # Hold buffers on failing setup paths
  # --------------------------------------------------------------------------
  # The tree and global route stages repair hold on their own estimates, and
  # some of their delay cells end up on paths that fail setup with hold to
  # spare. On P18's global route the worst setup path (-170.5 ps after
  # repair, an output collector lane clock gate) ran through two HB4xp67
  # (95 and 131 ps at SS), and 51 hold buffers had negative setup slack,
  # 49 of them with over 30 ps of hold slack. Each such buffer takes the
  # shortest cell of BUFx2 and the hold cells that keeps its hold slack
  # 10 ps above the stage's hold margin at both corners, as the route after
  # this stage lost up to 37 ps of hold on earlier runs. Tried on P18's
  # global route with placement estimates: 15 of 22 buffers resized, TNS
  # from -55,766 to -40,163 ps, that gate's path from -197.2 to -126.8 ps.
  set start [clock seconds]
  lassign [trim_hold_buffers [expr {$::env(ECO_HOLD_MARGIN_PS) + 10}] {slow fast} \
    [concat BUFx2_ASAP7_75t_L $::env(HOLD_DELAY_CELLS)] $reports/6_3_eco_hold_trim.rpt] candidates resized
  set line [format "%-18s hold buffers failing setup %d  resized %d" hold_trim $candidates $resized]
  puts $line
  puts $summary $line
  log_minutes $summary hold_trim $start
  log_stage $summary hold_trim

  # --------------------------------------------------------------------------
  # Setup
  # --------------------------------------------------------------------------
  # Only the worst endpoint is repaired, for a few passes, because an
  # unbounded setup repair of this top made no progress in 30 minutes (P12r).
  set start [clock seconds]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT) \
    -max_passes $::env(ECO_SETUP_PASSES)
  log_minutes $summary repair_setup $start
  log_stage $summary repair_setup

  # --------------------------------------------------------------------------
  # Hold at both corners
  # --------------------------------------------------------------------------
  set start [clock seconds]
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  # The nets of the ports are held, as in the global route stage, because
  # the incremental route of a buffered input net stopped P13 there with
  # GRT-0183.
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
  if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
         -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "eco: hold repair reached its cap of $::env(HOLD_BUFFER_PERCENT)% ($message)"
  }
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  log_minutes $summary repair_hold $start
  log_stage $summary repair_hold
  report_parasitic_annotation

  # --------------------------------------------------------------------------
  # Legalization of the changed cells
  # --------------------------------------------------------------------------
  # Cells that repair left in place, Vt swaps included, are locked, so that
  # only new and resized cells move.
  set start [clock seconds]
  set cells_after [cell_states $block]
  set changed {}
  set swapped 0
  set locked {}
  dict for {name state} $cells_after {
    if {[dict exists $cells_before $name] && [lrange [dict get $cells_before $name] 0 3] eq [lrange $state 0 3]} {
      if {[lindex [dict get $cells_before $name] 4] ne [lindex $state 4]} {
        incr swapped
      }
      set inst [$block findInst $name]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      lappend changed $name
    }
  }
  set removed {}
  dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
      lappend removed $name
    }
  }
  set added [expr {[dict size $cells_after] - [dict size $cells_before] + [llength $removed]}]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  log_minutes $summary detailed_placement $start

  set line [format "%-18s added %d  removed %d  resized or rewired %d  Vt swaps %d" cells \
    $added [llength $removed] [expr {[llength $changed] - $added}] $swapped]
  puts $line
  puts $summary $line

  # --------------------------------------------------------------------------
  # Global route
  # --------------------------------------------------------------------------
  # The whole design is routed globally again, as in the global route
  # stage, and its guides replace the old ones.
  set start [clock seconds]
  file delete $reports/6_3_eco_overflow.rpt
  global_route -allow_congestion -congestion_iterations $::env(CONGESTION_ITERATIONS) -verbose {*}$grt_args \
    -congestion_report_file $reports/6_3_eco_overflow.rpt
  global_connect
  log_minutes $summary global_route $start

  # Overflow markers of the route. The router writes the report only when
  # overflow is left.
  if {[file exists $reports/6_3_eco_overflow.rpt]} {
    set file [open $reports/6_3_eco_overflow.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
    puts $summary [format "%-18s overflow markers %d" overflow $markers]
  } else {
    puts $summary [format "%-18s overflow markers not known (no report written)" overflow]
  }
  log_stage $summary eco_grt

  report_check_types -max_slew -max_capacitance -violators > $reports/6_3_eco_drv_repair.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 > $reports/6_3_eco_setup_repair.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $reports/6_3_eco_hold_repair.rpt
  write_db $stage/6_3_eco_grt.odb
}

if {$phase eq "route"} {
  # --------------------------------------------------------------------------
  # Detailed route
  # --------------------------------------------------------------------------
  set_thread_count $::env(THREADS)
  read_db $stage/6_3_eco_grt.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

  # Every signal net is routed again from its guides, its wire destroyed by
  # the repair phase. The router rips up every net in its first iteration
  # anyway (67,737 markers after it, as many as from the global route in
  # P13), and on the wires that the repair had left in place it stopped
  # twice with DRT-1231 (no access point on a scan enable pin), in its first
  # and third iterations.
  set destroyed 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unguided [$net getName]
    }
  }
  if {[llength $unguided]} {
    error "eco: [llength $unguided] nets have no guide, for example [lrange $unguided 0 4]"
  }
  puts $summary [format "%-18s wires destroyed %d" detailed_route $destroyed]

  set start [clock seconds]
  detailed_route -output_drc $reports/6_3_eco_drc.rpt -droute_end_iter $::env(ECO_ROUTE_ITERATIONS) \
    -save_guide_updates -verbose 1
  set markers [drt::detailed_route_num_drvs]
  log_minutes $summary detailed_route $start
  puts $summary [format "%-18s router markers %d after %d iterations" detailed_route $markers \
    [expr {$::env(ECO_ROUTE_ITERATIONS) + 1}]]
  write_db $stage/6_3_eco.odb
}

if {$phase eq "extract"} {
  # --------------------------------------------------------------------------
  # Extracted figures
  # --------------------------------------------------------------------------
  # The session writes no database, so extraction may drop the patches.
  set ::env(STAGE_INPUT) 6_3_eco.odb
  set ::env(CLOCK_TREE_BUILT) 1
  source $::env(FLOW_DIR)/common.tcl
  set_thread_count $::env(THREADS)
  set start [clock seconds]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow fast} {
    write_spef $stage/6_3_eco_$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $stage/6_3_eco_$corner.spef
  }
  log_minutes $summary extraction $start
  log_stage $summary eco_route
  report_check_types -max_slew -max_capacitance -violators > $reports/6_3_eco_drv.rpt
  report_checks -path_delay max -corner slow -group_path_count 5 > $reports/6_3_eco_setup.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $reports/6_3_eco_hold.rpt
}

close $summary
