# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, SRAM clock pins and repair of the top
# ----------------------------------------------------------------------------
set ::env(STAGE_INPUT) 4_place.odb
source $::env(FLOW_DIR)/common.tcl

set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set summary [open $reports/5_cts_summary.rpt w]

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------
# The tree builder puts SRAMs and tiles on one macro tree, which clocks the
# SRAMs far ahead of their registers. Their clock pins leave the net here and
# are hung on the register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net eq "NULL" || [$net getName] ne $::env(CLOCK_NET)} {
    error "cts: [$inst getName] is not clocked by $::env(CLOCK_NET)"
  }
  $pin disconnect
  lappend srams $inst
}
puts "cts: [llength $srams] SRAM clock pins taken off $::env(CLOCK_NET)"

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# The tiles are balanced by the insertion delay that their Liberty gives for
# the clock pin, which the builder reads by default.
set start [clock seconds]
# Level balancing keeps the branches behind the clock gates as deep as the
# free branches: in P2 the registers behind a partial-buffer entry gate and
# the free read pointer beside them stood 300 ps apart, which cost 21,544
# hold buffers.
# Leaf clusters: left to itself the builder chose 10 sinks within 50 um. In
# P5 such leaves grew to 27 fF and 154 ps of slew at global route, and the
# registers on them reached their clock up to 250 ps after the median,
# launching the worst paths of the run (bank answer to u_tile_15/rsp_ok,
# -378 ps). CTS_SINK_CLUSTER_SIZE and CTS_SINK_CLUSTER_DIAMETER_UM, when
# set, make the leaves smaller.
set cluster_args {}
if {[info exists ::env(CTS_SINK_CLUSTER_SIZE)] && $::env(CTS_SINK_CLUSTER_SIZE) ne ""} {
  lappend cluster_args -sink_clustering_size $::env(CTS_SINK_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_SINK_CLUSTER_DIAMETER_UM)
}
# Non-default rule: the builder gives the roots of its trees double spacing
# (about 470 nets in P8). CTS_APPLY_NDR, when set, names the builder's
# strategy instead.
set ndr_args {}
if {[info exists ::env(CTS_APPLY_NDR)] && $::env(CTS_APPLY_NDR) ne ""} {
  lappend ndr_args -apply_ndr $::env(CTS_APPLY_NDR)
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets -dont_use_dummy_load {*}$cluster_args \
  {*}$ndr_args
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Trunk off the SRAM row
# ----------------------------------------------------------------------------
# The builder centres its trunk on the sinks, which puts it along the SRAM row
# in the middle of the spine. There the SRAMs block M2 and M4, so a trunk wire
# that runs along the row has M6 alone, which the signals crossing the row
# share. In P8 global route took the segments of one trunk branch on detours
# there: 16 to 22 fF against 8 to 9 fF on the estimate, and its registers
# reached their clock some 280 ps later than the tree step saw. With
# CTS_TRUNK_CLEARANCE_UM set, every buffer of the register tree that drives
# another clock buffer and stands inside the SRAM row moves to the nearer edge
# of the row, that far outside it; leaves stay beside their registers.
if {[info exists ::env(CTS_TRUNK_CLEARANCE_UM)] && $::env(CTS_TRUNK_CLEARANCE_UM) ne ""} {
  set clearance [expr {int($::env(CTS_TRUNK_CLEARANCE_UM) * $dbu)}]
  set row_low ""
  set row_high ""
  foreach inst $srams {
    set box [$inst getBBox]
    if {$row_low eq "" || [$box yMin] < $row_low} { set row_low [$box yMin] }
    if {$row_high eq "" || [$box yMax] > $row_high} { set row_high [$box yMax] }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set drives_buffer 0
    foreach load [$net getITerms] {
      if {[string match clkbuf* [[$load getInst] getName]] && [$load isInputSignal]} {
        set drives_buffer 1
        break
      }
    }
    if {!$drives_buffer} continue
    set box [$inst getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$centre < $row_low - $clearance || $centre > $row_high + $clearance} continue
    lassign [$inst getLocation] x y
    if {$centre - $row_low < $row_high - $centre} {
      set y [expr {$row_low - $clearance - [$box getDY]}]
    } else {
      set y [expr {$row_high + $clearance}]
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "cts: $moved trunk buffers moved off the SRAM row"
  puts $summary [format "%-18s %d trunk buffers moved off the SRAM row" trunk $moved]
}

# ----------------------------------------------------------------------------
# SRAMs on the register tree
# ----------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own, the size of a leaf buffer, beside
# its clock pin, fed from the net that feeds the nearest leaf buffer, so that
# it stands beside that leaf as a peer. In P5 and P6 the SRAMs hung on the
# nearest leaf directly: their 25 fF pins took such a leaf to 79 fF and
# 184 ps of slew, and the SRAMs and every register on those leaves reached
# their clock 130 to 190 ps after the median of the tree, which launched the
# worst setup paths and ended the worst hold paths of both runs.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL" || ![string match "clknet_*_$::env(CLOCK_NET)_regs" [$net getName]]} continue
  set leaf 1
  foreach load [$net getITerms] {
    if {[string match clkbuf* [[$load getInst] getName]] && [$load isInputSignal]} {
      set leaf 0
      break
    }
  }
  if {$leaf} {
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
  }
}
if {![llength $leaves]} {
  error "cts: the tree has no leaf buffers to hang the SRAMs on"
}
set file [open $reports/5_cts_sram_clocks.rpt w]
puts $file [format "%-56s %-28s %-28s %9s" sram "beside leaf" "fed from" distance]
set index 0
foreach inst $srams {
  set pin [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set box [$pin getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  if {$feed eq "NULL"} {
    error "cts: leaf buffer [$best getName] has no input net"
  }
  set buffer [odb::dbInst_create $block [$best getMaster] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  # Beside the pin, outside the SRAM's halo; legalisation finds the site.
  $buffer setLocation [expr {[$box xMin] - int($::env(SRAM_CLOCK_BUFFER_OFFSET_UM) * $dbu)}] $py
  $buffer setPlacementStatus PLACED
  puts $file [format "%-56s %-28s %-28s %6.1f um" [$inst getName] [$best getName] [$feed getName] \
    [expr {double($best_distance) / $dbu}]]
  incr index
}
close $file
global_connect

set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
proc clock_arrival {pin corner} {
  # The path iterator reads arrivals as they stand, so timing is brought up
  # to date first.
  report_worst_slack -max > /dev/null
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "* $corner *" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "cts: no clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

# ----------------------------------------------------------------------------
# Clock gates against the register tree
# ----------------------------------------------------------------------------
# The builder hangs every clock gate on the macro tree with the tiles, which
# in run P3 clocked the registers behind the gates about 200 ps before the
# free registers beside them (10,710 hold endpoints, setup skew of 394 ps
# between a gate and its enable register). Each gate whose registers run
# early against the median of the free registers gets delay buffers in
# front of its clock pin. The first round puts one buffer on each early
# gate and measures what a buffer adds; later rounds put as many as the
# remaining lead asks for, up to GATE_DELAY_CHAIN a round.
proc clock_sinks {net depth} {
  # Registers at most depth clock buffers below net
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend sinks [$inst getName]
    } elseif {$depth > 0 && ([string match clkbuf* [$inst getName]] || [string match BUF* $master])} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$output getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {flops} {
  set sum 0.0
  foreach flop $flops {
    set sum [expr {$sum + [clock_arrival [get_pins $flop/CLK] slow]}]
  }
  return [expr {$sum / [llength $flops]}]
}

set free {}
foreach net [$block getNets] {
  if {![string match "clknet_*_$::env(CLOCK_NET)_regs" [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      lappend free [[$iterm getInst] getName]
    }
  }
}
if {[llength $free] < 100} {
  error "cts: only [llength $free] registers found on the register tree"
}
set stride [expr {max(1, [llength $free] / 400)}]
set free_sample {}
for {set i 0} {$i < [llength $free]} {incr i $stride} {
  lappend free_sample [lindex $free $i]
}

set gates {}
set idle_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set output [$inst findITerm GCLK]
  if {[$output getNet] eq "NULL"} continue
  set sinks [lsort -unique [clock_sinks [$output getNet] 4]]
  if {![llength $sinks]} {
    # Repair clones a gate with many registers; a gate whose registers all
    # went to its clone has none left here and is listed as such.
    lappend idle_gates [$inst getName]
    continue
  }
  dict set gates [$inst getName] [lrange $sinks 0 3]
}
puts "cts: [dict size $gates] clock gates, [llength $idle_gates] without registers,\
  [llength $free] registers on the register tree"

set file [open $reports/5_cts_gate_clocks.rpt w]
puts $file [format "%-5s %-64s %9s %9s %8s %6s" round gate target gated early added]
foreach name $idle_gates {
  puts $file "-     $name: no registers within four clock buffers"
}
set buffer_delay 0.0
set inserted 0
for {set round 0} {$round <= $::env(GATE_DELAY_ROUNDS)} {incr round} {
  set arrivals {}
  foreach flop $free_sample {
    lappend arrivals [clock_arrival [get_pins $flop/CLK] slow]
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  set measured {}
  set now {}
  dict for {name flops} $gates {
    set gated [mean_arrival $flops]
    dict set now $name $gated
    if {[info exists previous($name)] && $added($name) > 0} {
      lappend measured [expr {($gated - $previous($name)) / $added($name)}]
    }
  }
  if {[llength $measured]} {
    set buffer_delay [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
    if {$buffer_delay < 1.0} {
      error "cts: a gate delay buffer adds only $buffer_delay ps"
    }
  }
  set late 0
  dict for {name gated} $now {
    set early [expr {$target - $gated}]
    set count 0
    if {$round < $::env(GATE_DELAY_ROUNDS) && $early > $::env(GATE_DELAY_STEP_PS)} {
      if {$buffer_delay > 0} {
        set count [expr {min($::env(GATE_DELAY_CHAIN), max(1, int($early / $buffer_delay)))}]
      } else {
        set count 1
      }
    }
    puts $file [format "%-5d %-64s %9.1f %9.1f %8.1f %6d" $round $name $target $gated $early $count]
    set previous($name) $gated
    set added($name) $count
    if {!$count} continue
    set clock_pin [[$block findInst $name] findITerm CLK]
    set box [$clock_pin getBBox]
    set pin [get_pins $name/CLK]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $::env(GATE_DELAY_BUFFER) -net [get_nets -of_objects $pin] \
        -load_pins [list $pin] -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name gate_delay_${inserted}
      incr inserted
    }
    incr late
  }
  puts "cts: gate round $round, target $target ps, $late gates delayed, [format %.1f $buffer_delay] ps a buffer"
  if {!$late} break
  detailed_placement
  estimate_parasitics -placement
}
close $file
puts "cts: $inserted gate delay buffers"

# ----------------------------------------------------------------------------
# Tile clock pins against their spine neighbours
# ----------------------------------------------------------------------------
# The builder balances each tile by one insertion delay, while the registers
# at a tile's ports must see the tile's own registers within a few tens of
# ps. Each tile whose mean internal arrival (its pin arrival plus the mean of
# the Liberty's clock tree paths) runs early against its neighbours gets
# buffers in front of its clock pin, one a round.

set file [open $::env(TILE_LIB_SLOW)]
set liberty [read $file]
close $file
if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $liberty -> tile_early] ||
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $liberty -> tile_late]} {
  error "cts: no clock tree paths in $::env(TILE_LIB_SLOW)"
}
set tile_internal [expr {($tile_early + $tile_late) / 2.0}]

set neighbours {}
foreach tile [$block getInsts] {
  if {[[$tile getMaster] getName] ne "merge_tile"} continue
  set clocks {}
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq $::env(CLOCK_NET)} continue
    set nets [list $net]
    foreach other [$net getITerms] {
      set master [[$other getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach buffer_term [[$other getInst] getITerms] {
          if {[$buffer_term getSigType] eq "SIGNAL" && [$buffer_term getNet] ne "NULL" && [$buffer_term getNet] ne $net} {
            lappend nets [$buffer_term getNet]
          }
        }
      }
    }
    foreach hop $nets {
      foreach other [$hop getITerms] {
        set inst [$other getInst]
        if {[string match SDF* [[$inst getMaster] getName]]} {
          dict set clocks [$inst getName] 1
        }
      }
    }
  }
  dict set neighbours [$tile getName] [dict keys $clocks]
}

set file [open $reports/5_cts_tile_clocks.rpt w]
puts $file [format "%-12s %5s %9s %9s %9s %8s" tile round pin internal spine early]
for {set round 0} {$round <= $::env(TILE_DELAY_ROUNDS)} {incr round} {
  set late 0
  dict for {name flops} $neighbours {
    if {![llength $flops]} {
      error "cts: $name has no spine registers at its ports"
    }
    set pin [get_pins $name/clk]
    set internal [expr {[clock_arrival $pin slow] + $tile_internal}]
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [clock_arrival [get_pins $flop/CLK] slow]}]
    }
    set spine [expr {$sum / [llength $flops]}]
    set early [expr {$spine - $internal}]
    puts $file [format "%-12s %5d %9.1f %9.1f %9.1f %8.1f" $name $round [expr {$internal - $tile_internal}] $internal $spine $early]
    if {$round < $::env(TILE_DELAY_ROUNDS) && $early > $::env(TILE_DELAY_STEP_PS)} {
      set clock_pin [[$block findInst $name] findITerm clk]
      set box [$clock_pin getBBox]
      insert_buffer -buffer_cell $::env(TILE_DELAY_BUFFER) -net [get_nets -of_objects $pin] \
        -load_pins [list $pin] -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
        -buffer_name ${name}_clock_delay_$round
      incr late
    }
  }
  if {!$late} break
  detailed_placement
  estimate_parasitics -placement
}
close $file

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------
# With SCAN_RESTITCH set to 1, the top's chains (4 to 8) are regrouped so
# that neighbours on a chain share a clock net (restitch.tcl).
if {[info exists ::env(SCAN_RESTITCH)] && $::env(SCAN_RESTITCH)} {
  source $::env(FLOW_DIR)/restitch.tcl
  restitch_chains $block {4 5 6 7 8} $reports/5_cts_restitch.rpt
  estimate_parasitics -placement
}

# Spread of the register tree: the free registers by clock arrival, with the
# earliest and latest named, and the clock gates' registers beside them.
set arrivals {}
foreach flop $free {
  lappend arrivals [list [clock_arrival [get_pins $flop/CLK] slow] $flop]
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
set file [open $reports/5_cts_arrivals.rpt w]
puts $file "Clock arrivals at SS of the $count registers on the register tree, ps"
foreach {label fraction} {min 0.0 p1 0.01 p10 0.1 median 0.5 p90 0.9 p99 0.99 max 1.0} {
  set index [expr {min($count - 1, int($fraction * $count))}]
  puts $file [format "%-8s %9.1f  %s" $label {*}[lindex $arrivals $index]]
}
puts $file "\nLatest 40:"
foreach entry [lrange $arrivals end-39 end] {
  puts $file [format "%9.1f  %s" {*}$entry]
}
puts $file "\nEarliest 20:"
foreach entry [lrange $arrivals 0 19] {
  puts $file [format "%9.1f  %s" {*}$entry]
}
close $file
write_db $::env(STAGE_DIR)/5_cts_tree.odb

report_clock_skew -digits 1 > $reports/5_cts_skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/5_cts_skew.rpt

# ----------------------------------------------------------------------------
# Port budgets on the built tree
# ----------------------------------------------------------------------------
# The budgets move to the mean register arrival of the built tree, so the
# SDC is read again before repair.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
log_stage $summary clock_tree

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# The builder copies clock gates whose registers are many, and the copies
# join the scan enable's net where they stand, unbuffered: in P5's routed
# layout the enable reached two of them with 2.87 ns of slew (sign-off run
# S8). Design rules are repaired again on the signal nets before timing.
set start [clock seconds]
repair_design -max_wire_length $::env(MAX_WIRE_UM)
puts "cts: design repair in [expr {[clock seconds] - $start}] s"
log_stage $summary design_repair

set start [clock seconds]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns $::env(REPAIR_TNS_PERCENT)
puts "cts: setup repair in [expr {[clock seconds] - $start}] s"
log_stage $summary setup_repair

set start [clock seconds]
# The kit's delay cells (HB1xp67 to HB4xp67) are barred with every other
# *xp* cell, so hold repair strung BUFx2 cells of about 13 ps each: in P6
# it reached its cap of 10% (14,596 buffers) with -203 ps left. When
# HOLD_DELAY_CELLS names them, hold repair may use them.
if {[info exists ::env(HOLD_DELAY_CELLS)] && $::env(HOLD_DELAY_CELLS) ne ""} {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
# Hold repair stops with RSZ-0060 when it reaches its cap; what it has
# inserted stays, and the stage goes on to report what is left.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  puts "cts: hold repair reached its cap of $::env(HOLD_BUFFER_PERCENT)% ($message)"
}
puts "cts: hold repair in [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
log_stage $summary hold_repair
close $summary

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew -digits 1 >> $reports/5_cts_skew.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/5_cts_skew.rpt
report_checks -path_delay max -corner slow -group_path_count 5 > $reports/5_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/5_cts_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_drv.rpt
report_cell_usage -file $reports/5_cts_cells.rpt

write_db $::env(STAGE_DIR)/5_cts.odb
