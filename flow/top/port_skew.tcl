# ----------------------------------------------------------------------------
# port_skew.tcl  Clock arrival of the port registers, and leaf moves
# ----------------------------------------------------------------------------
# Sign-off holds every register on a port path of clk to within 5% of the
# period of the registers' mean clock arrival, at every corner. On P14 66 of
# 1,622 were over at SS (run S17), the worst the core reset synchronizer's
# first stage, 79.0 ps after the mean. Here each port register that stands
# further than the target from the mean at the slow corner moves its clock pin to
# the nearest leaf net of the same clock gate whose registers take their
# clock nearer the mean, within a radius. A register already in
# reach of the mean stays where it is.
#
# Sourced by eco.tcl. Procedures take what they use as arguments.

# Clock pins of the registers of CLOCK on a path from an input or to an
# output, macros aside.
# Ports in SKIP (the mode controls, which sign-off holds constant in the
# functional mode) are left out. The scan inputs and outputs are not:
# sign-off counts the chains' first and last registers as port registers.
proc port_skew_registers {clock skip} {
  set clock_pins [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    dict set clock_pins [get_full_name $pin] $pin
  }
  set found [dict create]
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} base
    if {[lsearch -exact $skip $base] < 0} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    regsub {\[\d+\]$} $name {} base
    if {[lsearch -exact $skip $base] < 0} {
      lappend outputs $port
    }
  }
  foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name "[get_full_name $cell]/CLK"
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $clock_pins $name]} {
      dict set found $name [dict get $clock_pins $name]
    }
  }
  return $found
}

# The clock gate (or "root") above a clock net, through buffers and
# inverters of the tree.
proc port_skew_gate {block net cache_name} {
  upvar 1 $cache_name cache
  set seen {}
  while {1} {
    set name [$net getName]
    if {[dict exists $cache $name]} {
      set gate [dict get $cache $name]
      break
    }
    lappend seen $name
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      set gate root
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$driver getName]
      break
    }
    set input ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      set gate root
      break
    }
    set net $input
  }
  foreach name $seen {
    dict set cache $name $gate
  }
  return $gate
}

proc port_skew_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock latency of every register of CLOCK at CORNER, by clock pin name, and
# their mean, in ps: the SDC's own measure behind at_mean_arrival (midway
# between early and late arrival, clock gates and macros left out).
proc port_skew_latencies {clock corner} {
  lassign [::clock_arrival::measure $clock] name pins means
  # The measure counts in seconds
  set latencies [dict create]
  dict for {pin corners} $pins {
    dict set latencies [get_full_name $pin] [expr {[dict get $corners $corner] * 1e12}]
  }
  return [list $latencies [expr {[dict get $means $corner] * 1e12}]]
}

# Leaf nets: nets that drive register clock pins, each with the mean
# latency of its registers, its gate, its sinks' centre and its sink count.
proc port_skew_leaves {block clock latencies gates_name} {
  upvar 1 $gates_name gates
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set pin_name [get_full_name $pin]
    if {![dict exists $latencies $pin_name]} {
      continue
    }
    set name [[sta::sta_to_db_net $net] getName]
    dict lappend leaves $name [dict get $latencies $pin_name]
  }
  set leaf_info [dict create]
  dict for {name arrivals} $leaves {
    set net [$block findNet $name]
    set sum 0.0
    foreach arrival $arrivals {
      set sum [expr {$sum + $arrival}]
    }
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [port_skew_centre [$iterm getInst]] ix iy
        incr x $ix
        incr y $iy
        incr count
      }
    }
    dict set leaf_info $name [list [expr {$sum / [llength $arrivals]}] \
      [port_skew_gate $block $net gates] [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}] $count]
  }
  return $leaf_info
}

# A clock gate whose port registers all run early (on P14 the fill unit's
# bus gate, whose 57 bus data registers took their clock 46 to 54 ps before
# the mean, where the tree stage had measured 12 ps on its estimate) gets
# delay buffers in front of its clock pin, as in the tree stage: as many
# BUFFER cells of about BUFFER_PS each as bring the registers nearest the
# middle of the window that puts all of them within TARGET. A gate whose
# registers run late by a buffer's delay or more takes its clock one level
# up the tree; one whose registers spread wider than the window is only
# reported.
# Returns the number of buffers added.
proc port_skew_gate_delays {block pins latencies mean target buffer buffer_ps radius_um file} {
  set gates [dict create]
  set offsets [dict create]
  dict for {name pin} $pins {
    if {![dict exists $latencies $name]} {
      continue
    }
    set gate [port_skew_gate $block [[sta::sta_to_db_pin $pin] getNet] gates]
    if {$gate ne "root"} {
      dict lappend offsets $gate [expr {[dict get $latencies $name] - $mean}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  dict for {gate values} $offsets {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$low >= -$target && $high <= $target} {
      continue
    }
    # Delays that bring every port register of the gate in
    set delay_min [expr {-$target - $low}]
    set delay_max [expr {$target - $high}]
    set count [expr {int(round(($delay_min + $delay_max) / 2.0 / $buffer_ps))}]
    if {$delay_min <= $delay_max && ($delay_min + $delay_max) / 2.0 <= -$buffer_ps} {
      # A late gate takes its clock one level up the tree, from the input
      # net of the buffer that drives it, if that buffer stands within
      # radius_um of it (P15 after the ECO stage: the fifteen lookahead
      # gates' port registers 32 to 52 ps late, where a tree buffer is about
      # 20 to 40 ps at SS).
      set inst [$block findInst $gate]
      set clock_term [$inst findITerm CLK]
      set driver ""
      foreach iterm [[$clock_term getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      set upstream ""
      if {$driver ne "" && [string match *BUF* [[$driver getMaster] getName]]} {
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set upstream [$iterm getNet]
          }
        }
        lassign [port_skew_centre $inst] gx gy
        lassign [port_skew_centre $driver] dx dy
        if {abs($gx - $dx) + abs($gy - $dy) > $radius_um * $dbu} {
          set upstream ""
        }
      }
      if {$upstream ne ""} {
        set old [[$clock_term getNet] getName]
        $clock_term disconnect
        $clock_term connect $upstream
        incr added
        puts $file [format "gate   %-50s port registers %d from %+.1f to %+.1f ps: clock from %s (ahead of %s)" \
          $gate [llength $values] $low $high [$upstream getName] [$driver getName]]
        continue
      }
    }
    if {$delay_min > $delay_max || $count < 1 || $count * $buffer_ps > $delay_max} {
      puts $file [format "gate   %-50s port registers %d from %+.1f to %+.1f ps: left as it is" \
        $gate [llength $values] $low $high]
      continue
    }
    set inst [$block findInst $gate]
    set box [[$inst findITerm CLK] getBBox]
    set location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    set pin [get_pins $gate/CLK]
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins [list $pin] \
        -location $location -buffer_name eco_gate_delay_$added
      incr added
    }
    puts $file [format "gate   %-50s port registers %d from %+.1f to %+.1f ps: %d delay buffers" \
      $gate [llength $values] $low $high $count]
  }
  return $added
}

# Delays clock gates, then moves the clock pin of each port register still
# beyond TARGET ps of the mean to a nearby leaf net of the same gate, and
# writes what it did to REPORT. Returns the number of buffers added and
# registers moved.
proc port_skew_repair {block clock corner skip target radius_um buffer buffer_ps report} {
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {$radius_um * $dbu}]
  set pins [port_skew_registers $clock $skip]
  lassign [port_skew_latencies $clock $corner] latencies mean
  set file [open $report w]
  puts $file [format "port registers %d  registers %d  mean clock latency at %s %.1f ps  target +-%.1f ps" \
    [dict size $pins] [dict size $latencies] $corner $mean $target]

  set gates_moved [port_skew_gate_delays $block $pins $latencies $mean $target $buffer $buffer_ps $radius_um $file]
  if {$gates_moved} {
    # The gates' registers take their new clock
    lassign [port_skew_latencies $clock $corner] latencies mean
    puts $file [format "after %d gate delay buffers: mean clock latency %.1f ps" $gates_moved $mean]
  }
  set gates [dict create]
  set leaf_info [port_skew_leaves $block $clock $latencies gates]

  set moved 0
  set over 0
  dict for {name pin} $pins {
    if {![dict exists $latencies $name]} {
      continue
    }
    set off [expr {[dict get $latencies $name] - $mean}]
    if {abs($off) <= $target} {
      continue
    }
    incr over
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set gate [port_skew_gate $block $net gates]
    lassign [port_skew_centre $inst] x y
    # Candidate nets of the same gate near the register; the register's own
    # arrival stands for the wire from a net's sinks to it.
    set best ""
    set best_off $off
    dict for {leaf info} $leaf_info {
      lassign $info leaf_arrival leaf_gate lx ly count
      if {$leaf_gate ne $gate || $leaf eq [$net getName] || $count > 12} {
        continue
      }
      if {abs($lx - $x) + abs($ly - $y) > $radius} {
        continue
      }
      set leaf_off [expr {$leaf_arrival - $mean}]
      if {abs($leaf_off) + 5.0 < abs($best_off)} {
        set best $leaf
        set best_off $leaf_off
      }
    }
    if {$best ne "" && abs($best_off) <= $target} {
      $iterm disconnect
      $iterm connect [$block findNet $best]
      incr moved
      puts $file [format "moved  %-60s %+7.1f ps  %s -> %s (%+.1f ps)" $name $off [$net getName] $best $best_off]
    } else {
      puts $file [format "stays  %-60s %+7.1f ps  %s (gate %s, best %+.1f ps)" $name $off [$net getName] $gate $best_off]
    }
  }
  puts $file "port registers over the target $over  moved $moved  gate delay buffers $gates_moved"
  close $file
  return [expr {$gates_moved + $moved}]
}
