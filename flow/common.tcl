# ----------------------------------------------------------------------------
# common.tcl  Shared set-up, checks and reports of the stages
# ----------------------------------------------------------------------------
set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which STA skips.
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
proc read_cells {} {
  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

proc read_design {odb} {
  read_db $odb
  read_cells
}

proc set_routing {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
  set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# A pattern in the SDC that matches nothing only warns in STA. The warning is
# trapped here and stops the stage instead.
proc read_constraints {} {
  set ::unmatched {}
  rename ::sta::sta_warn ::sta::sta_warn_logged
  proc ::sta::sta_warn {id message} {
    if {[string match "*not found*" $message]} {
      lappend ::unmatched "STA-$id $message"
    }
    ::sta::sta_warn_logged $id $message
  }
  set status [catch {read_sdc $::env(SDC_FILE)} result]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_logged ::sta::sta_warn
  if {$status} {
    error "constraints: $result"
  }
  if {[llength $::unmatched]} {
    error "constraints: [llength $::unmatched] patterns match nothing: [join $::unmatched {; }]"
  }
}

proc check_constraints {stage} {
  set report $::env(REPORTS_DIR)/${stage}_check_setup.rpt
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -generated_clocks -loops > $report]
  if {!$clean} {
    error "constraints: check_setup found unconstrained or unclocked logic, see $report"
  }
}

# ----------------------------------------------------------------------------
# Physical checks
# ----------------------------------------------------------------------------
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne [$iterm getSigType]} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open} {
    error "supplies: $open supply pins are unconnected"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![$inst isPlaced]} {
      error "macros: $name is not placed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
      error "macros: $name is placed [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macros: $name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      error "macros: $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  return [llength $macros]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
proc report_stage {stage} {
  set report $::env(REPORTS_DIR)/${stage}_timing.rpt
  set lines {}
  lappend lines [format "%-8s %-6s %12s %12s" corner check "WNS (ps)" "TNS (ps)"]
  foreach corner {slow fast} {
    foreach {check side} {setup -max hold -min} {
      set wns [sta::worst_slack -corner $corner $side]
      set tns [sta::total_negative_slack -corner $corner $side]
      lappend lines [format "%-8s %-6s %12.1f %12.1f" $corner $check $wns $tns]
    }
  }
  set area [format %.1f [expr {[rsz::design_area] * 1e12}]]
  set cells [llength [[ord::get_db_block] getInsts]]
  lappend lines "" "cells $cells" "cell area $area um2"

  set file [open $report w]
  puts $file "stage $stage"
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]

  report_checks -path_delay max -group_path_count 5 -scenes slow -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -scenes fast -digits 1 >> $report
}

# ----------------------------------------------------------------------------
# Threshold voltage mix
# ----------------------------------------------------------------------------
proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      lappend cells $inst
    }
  }
  return $cells
}

proc vt_share {suffix} {
  set cells [logic_cells]
  set count 0
  foreach inst $cells {
    if {[string match "*_ASAP7_75t_$suffix" [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return [list $count [llength $cells]]
}

# Timing repair may take any number of fast-Vt cells. Above the limit, those
# with the most slack go back to the slower flavour, and setup repair then
# runs again with the fast flavour barred.
proc limit_vt {fast limit slow {parasitics -placement}} {
  lassign [vt_share $fast] count total
  set allowed [expr {int(floor($limit * $total))}]
  if {$count <= $allowed} {
    return
  }
  set ranked {}
  foreach inst [logic_cells] {
    set master [[$inst getMaster] getName]
    if {![string match "*_ASAP7_75t_$fast" $master]} continue
    set slack 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [expr {min($slack, [get_property $pin slack_max])}]
    }
    lappend ranked [list $slack $inst [regsub "_$fast\$" $master "_$slow"]]
  }
  set excess [expr {$count - $allowed}]
  foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
    lassign $entry slack inst master
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  puts "vt: $excess of $count $fast cells returned to $slow"
  set_dont_use [get_lib_cells *_ASAP7_75t_$fast]
  estimate_parasitics $parasitics
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_vt_swap
}

proc report_vt {stage} {
  set file [open $::env(REPORTS_DIR)/${stage}_timing.rpt a]
  foreach suffix {L SL R} {
    lassign [vt_share $suffix] count total
    set line [format "vt %-3s %7d of %7d cells (%.1f %%)" $suffix $count $total [expr {100.0 * $count / $total}]]
    puts $line
    puts $file $line
  }
  close $file
}
