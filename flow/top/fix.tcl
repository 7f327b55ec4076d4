# ----------------------------------------------------------------------------
# fix.tcl  Last fixes on the routed top, on its own extracted parasitics
# ----------------------------------------------------------------------------
# The ECO stage repairs on the detailed route's parasitics and then routes
# every signal net again, clock nets included, so what it measured moves:
# on P15 the final layout read clock slew 110.2 ps at TT on 14 register
# clock pins (limit 60), port skew 78.2 ps (limit 50) and hold -9.6 ps at FF,
# where the ECO stage had left the slew within its target, the port
# registers within 35 ps and hold 11.9 ps clear on its estimate. This stage
# measures the ECO stage's routed layout on its own extraction, makes small
# edits and routes only the nets that they change:
#
# * the drivers of register clock pins over FIX_CLOCK_SLEW_PS at SS take the
#   next buffer size, or move to their loads if they have the largest;
# * tiles whose registers run early against their spine neighbours get
#   delay buffers in front of their clock pin (tile_balance.tcl);
# * port registers beyond FIX_PORT_SKEW_PS of the mean move to a nearer leaf
#   of their gate, and early gates get delay buffers (port_skew.tcl);
# * repair_design buffers long nets, and the drivers of pins still over
#   their slew or capacitance limit take the strongest cell of their family
#   (E2, whose ECO stage still routed incrementally, left 122 pins over the
#   slew limit in sign-off; P15, routed again in full, 847);
# * register clock pins still over the slew limit, port registers still
#   late, and pins still over their slew or capacitance limit on the
#   extraction get the edits of late_steps.tcl: a near leaf of the same
#   arrival, a buffer of their own from an earlier tree net, and a buffer
#   halfway along the net;
# * hold is repaired FIX_HOLD_MARGIN_PS beyond zero at both corners.
#
# Setup is not repaired here: under an incremental route repair_timing's
# moves stopped P15's ECO stage with GRT-0703.
#
# Phases (FIX_PHASE): spef (extraction of the input, no database written,
# since extraction drops the router's patches), repair (edits and the
# incremental global route, writes OUTPUT_grt.odb) and route (detailed
# route, of the nets without a wire or of every net by FIX_ROUTE_MODE,
# writes OUTPUT.odb). The input and output are FIX_INPUT and FIX_OUTPUT,
# 6_3_eco and 6_4_fix by default; the second pass (6_5_fix2) runs the same
# steps on the first pass's routed layout.
set phase $::env(FIX_PHASE)
set reports $::env(REPORTS_DIR)
set stage $::env(STAGE_DIR)
set in [expr {[info exists ::env(FIX_INPUT)] ? $::env(FIX_INPUT) : "6_3_eco"}]
set out [expr {[info exists ::env(FIX_OUTPUT)] ? $::env(FIX_OUTPUT) : "6_4_fix"}]
set summary [open $reports/${out}_summary.rpt [expr {$phase eq "spef" ? "w" : "a"}]]
source $::env(FLOW_DIR)/eco_steps.tcl

if {$phase eq "spef"} {
  set ::env(STAGE_INPUT) $in.odb
  set ::env(CLOCK_TREE_BUILT) 1
  source $::env(FLOW_DIR)/common.tcl
  set_thread_count $::env(THREADS)
  set start [clock seconds]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  foreach corner {slow fast} {
    write_spef $stage/${in}_$corner.spef
  }
  fix_log_minutes $summary extraction $start
}

if {$phase eq "repair"} {
  set ::env(STAGE_INPUT) $in.odb
  set ::env(CLOCK_TREE_BUILT) 1
  source $::env(FLOW_DIR)/common.tcl
  source $::env(FLOW_DIR)/clock_report.tcl
  source $::env(FLOW_DIR)/tile_balance.tcl
  source $::env(FLOW_DIR)/port_skew.tcl
  source $::env(FLOW_DIR)/late_steps.tcl
  set_thread_count $::env(THREADS)
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
  set grt_args {}
  if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
    lappend grt_args -resistance_aware
  }

  set start [clock seconds]
  foreach corner {slow fast} {
    read_spef -corner $corner $stage/${in}_$corner.spef
  }
  fix_log_minutes $summary read_spef $start
  log_stage $summary extracted
  report_check_types -max_slew -max_capacitance -violators > $reports/${out}_drv_before.rpt

  # The global routes come back from the guides, and every edit below is
  # routed incrementally. Changed nets take the placement estimate, the
  # others keep the SPEF.
  set start [clock seconds]
  global_route -start_incremental {*}$grt_args
  est::set_parasitics_src placement
  set nets_before [net_signatures $block]
  set cells_before [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
      dict set cells_before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
    }
  }
  fix_log_minutes $summary start_incremental $start

  # Clock leaves
  set start [clock seconds]
  lassign [upsize_clock_drivers $::env(FIX_CLOCK_SLEW_PS) $::env(ECO_CLOCK_BUFFERS)] drivers upsized moved
  fix_log_line $summary [format "%-18s drivers %d  upsized %d  moved to their loads %d" clock_slew $drivers \
    $upsized $moved]
  fix_log_minutes $summary clock_slew $start
  # Register clock pins still over the limit move to a near leaf of the
  # same arrival (late_steps.tcl)
  set start [clock seconds]
  set moved [late_clock_pin_moves $block clk slow $::env(FIX_CLOCK_SLEW_PS) $::env(FIX_CLOCK_MOVE_UM) \
    $::env(FIX_CLOCK_MOVE_PS) $reports/${out}_clock_pins.rpt]
  fix_log_line $summary [format "%-18s register clock pins moved and buffers added %d" clock_pins $moved]
  fix_log_minutes $summary clock_pins $start

  # Tiles against their spine neighbours
  set start [clock seconds]
  set internal [tile_internal_latency $::env(TILE_LIB_SLOW)]
  set neighbours [tile_neighbours $block $::env(CLOCK_NET)]
  set file [open $reports/${out}_tile_clocks.rpt w]
  set inserted [tile_balance $block $neighbours $internal slow $::env(TILE_DELAY_BUFFER) \
    $::env(FIX_TILE_STEP_PS) $::env(FIX_TILE_ROUNDS) $file]
  close $file
  fix_log_line $summary [format "%-18s delay buffers %d" tile_clocks $inserted]
  fix_log_minutes $summary tile_clocks $start

  # Port registers
  set start [clock seconds]
  set moved [port_skew_repair $block clk slow $::env(ECO_PORT_SKEW_SKIP) $::env(FIX_PORT_SKEW_PS) \
    $::env(ECO_PORT_SKEW_RADIUS_UM) $::env(GATE_DELAY_BUFFER) $::env(ECO_GATE_DELAY_PS) $reports/${out}_port_skew.rpt]
  fix_log_line $summary [format "%-18s gate delay buffers and registers moved %d" port_skew $moved]
  fix_log_minutes $summary port_skew $start
  # Late port registers with no nearer leaf take their clock from an
  # earlier tree net through a buffer of their own (late_steps.tcl)
  set start [clock seconds]
  set added [late_port_taps $block clk slow $::env(ECO_PORT_SKEW_SKIP) $::env(FIX_PORT_SKEW_PS) \
    $::env(FIX_TAP_RADIUS_UM) $::env(FIX_TAP_BUFFER) $::env(FIX_TAP_BUFFER_PS) $::env(FIX_TAP_PS_PER_UM) \
    $reports/${out}_port_taps.rpt]
  fix_log_line $summary [format "%-18s buffers added %d" port_taps $added]
  fix_log_minutes $summary port_taps $start
  log_stage $summary clocks

  # Slew and capacitance: repair_design buffers long nets, then the drivers
  # of pins still over a limit take the strongest cell of their family. The
  # nets of the ports are held from here on, as in the ECO stage, because
  # the incremental route of a buffered input net stopped P13 with
  # GRT-0183.
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
  set start [clock seconds]
  repair_design -max_wire_length $::env(MAX_WIRE_UM)
  fix_log_minutes $summary repair_design $start
  log_stage $summary repair_design
  set start [clock seconds]
  report_check_types -max_slew -max_capacitance -violators > $reports/${out}_drv_design.rpt
  set drivers [violator_drivers $reports/${out}_drv_design.rpt]
  set barred {}
  foreach cell [get_lib_cells $::env(DONT_USE_CELLS)] {
    lappend barred [get_name $cell]
  }
  set upsized [upsize_to_strongest $drivers $barred]
  fix_log_line $summary [format "%-18s drivers %d  upsized %d" upsize_drivers [llength $drivers] $upsized]
  fix_log_minutes $summary upsize_drivers $start
  log_stage $summary upsize_drivers
  # Pins still over a limit: a buffer halfway to them (late_steps.tcl)
  set start [clock seconds]
  report_check_types -max_slew -max_capacitance -violators > $reports/${out}_drv_upsized.rpt
  lassign [late_split_nets $block $reports/${out}_drv_upsized.rpt $::env(FIX_SPLIT_BUFFER) \
    $reports/${out}_split.rpt] nets buffers
  fix_log_line $summary [format "%-18s nets %d  buffers %d" split_nets $nets $buffers]
  fix_log_minutes $summary split_nets $start
  log_stage $summary split_nets

  # Hold at both corners
  set start [clock seconds]
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  if {[catch {repair_timing -hold -hold_margin $::env(FIX_HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
         -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "fix: hold repair reached its cap of $::env(HOLD_BUFFER_PERCENT)% ($message)"
  }
  foreach net $port_nets {
    $net setDoNotTouch 0
  }
  fix_log_minutes $summary repair_hold $start
  log_stage $summary repair_hold

  # Legalization: cells that were placed before stay where they are unless
  # they grew, and new and grown cells find room around them.
  set start [clock seconds]
  set locked {}
  dict for {name state} $cells_before {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"
        && [list [[$inst getMaster] getWidth] [$inst getLocation]] eq $state} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  fix_log_minutes $summary detailed_placement $start

  # Incremental global route of the changed nets
  set start [clock seconds]
  file delete $reports/${out}_overflow.rpt
  global_route -end_incremental -allow_congestion -verbose {*}$grt_args \
    -congestion_report_file $reports/${out}_overflow.rpt
  global_connect
  fix_log_minutes $summary end_incremental $start
  if {[file exists $reports/${out}_overflow.rpt]} {
    set file [open $reports/${out}_overflow.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
    fix_log_line $summary [format "%-18s overflow markers %d" overflow $markers]
  } else {
    fix_log_line $summary [format "%-18s overflow markers not known (no report written)" overflow]
  }

  # The changed nets lose their detailed wires, the others keep them.
  set changed [changed_nets $nets_before [net_signatures $block]]
  set destroyed 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  fix_log_line $summary [format "%-18s changed nets %d  wires destroyed %d" nets [llength $changed] $destroyed]
  log_stage $summary fix_grt
  report_check_types -max_slew -max_capacitance -violators > $reports/${out}_drv_repair.rpt
  report_checks -path_delay min -corner fast -group_path_count 5 > $reports/${out}_hold_repair.rpt
  write_db $stage/${out}_grt.odb
}

if {$phase eq "route"} {
  set_thread_count $::env(THREADS)
  read_db $stage/${out}_grt.odb
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  # FIX_ROUTE_MODE: 'incremental' routes only the nets without a wire (the
  # changed nets, run F1 on P15: no marker after one marker round);
  # 'full' destroys every signal wire first and routes every net from its
  # guide, as the ECO stage does. The unchanged nets' guides are the ECO
  # route's own wires (saved by -save_guide_updates), so their routes come
  # back nearly as extracted. On P16 the incremental route stopped at 1,540
  # markers, mostly shorts on M6 in the middle of the spine between kept
  # wires and the nets of new hold buffers, and its marker round, routing
  # the named nets again from the guides that the first route had saved,
  # returned to the same 1,540.
  set mode $::env(FIX_ROUTE_MODE)
  if {$mode ni {incremental full}} {
    error "fix: FIX_ROUTE_MODE is '$mode', not incremental or full"
  }
  set destroyed 0
  if {$mode eq "full"} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  fix_log_line $summary [format "%-18s mode %s  wires destroyed %d" detailed_route $mode $destroyed]
  set unrouted 0
  set unguided {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
      if {[llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
      }
    }
  }
  if {[llength $unguided]} {
    error "fix: [llength $unguided] nets without a wire have no guide, for example [lrange $unguided 0 4]"
  }
  fix_log_line $summary [format "%-18s nets without a wire %d" detailed_route $unrouted]
  # The router can stop with DRT-1231 (a pin without an access point) on a
  # net that kept its wire beside a new cell (P15: the scan enable pin of a
  # lookahead register, 44 s into the first iteration). That net loses its
  # wire too and the route starts again, up to FIX_ROUTE_RETRIES times.
  set start [clock seconds]
  for {set try 0} {1} {incr try} {
    if {![catch {detailed_route -output_drc $reports/${out}_drc.rpt -droute_end_iter $::env(FIX_ROUTE_ITERATIONS) \
                   -save_guide_updates -verbose 1} message]} {
      break
    }
    if {$try >= $::env(FIX_ROUTE_RETRIES) || ![string match *DRT-1231* $message]} {
      error $message
    }
    set log [open $::env(FIX_ROUTE_LOG)]
    set text [read $log]
    close $log
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $text]
    set destroyed 0
    foreach {match name} $pins {
      # The log gives the database's own name, brackets escaped.
      if {![regexp {^(.*)/([^/]+)$} $name -> inst_name term_name]} {
        continue
      }
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        continue
      }
      set net [[$inst findITerm $term_name] getNet]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
        fix_log_line $summary [format "%-18s try %d: wire of %s destroyed (DRT-1231 at %s)" detailed_route \
          $try [$net getName] $name]
      }
    }
    if {!$destroyed} {
      error "fix: DRT-1231 on no net with a wire: $message"
    }
  }
  set markers [drt::detailed_route_num_drvs]
  fix_log_minutes $summary detailed_route $start
  fix_log_line $summary [format "%-18s router markers %d after %d iterations" detailed_route $markers \
    [expr {$::env(FIX_ROUTE_ITERATIONS) + 1}]]

  # Markers that the router left stand between kept wires and new ones (on
  # F1, eight after ten iterations, shorts of kept clock leaf wires with
  # changed nets). The nets that they name lose their wires and are routed
  # again, for up to FIX_MARKER_ROUNDS rounds.
  for {set round 1} {$markers > 0 && $round <= $::env(FIX_MARKER_ROUNDS)} {incr round} {
    set names [destroy_marker_nets $block $reports/${out}_drc.rpt]
    fix_log_line $summary [format "%-18s round %d: wires of %d nets destroyed: %s" markers $round \
      [llength $names] [join [lrange $names 0 9] " "]]
    if {![llength $names]} {
      break
    }
    set start [clock seconds]
    detailed_route -output_drc $reports/${out}_drc.rpt -droute_end_iter $::env(FIX_ROUTE_ITERATIONS) \
      -save_guide_updates -verbose 1
    set markers [drt::detailed_route_num_drvs]
    fix_log_minutes $summary detailed_route $start
    fix_log_line $summary [format "%-18s router markers %d after round %d" detailed_route $markers $round]
  }
  write_db $stage/$out.odb
}

close $summary
