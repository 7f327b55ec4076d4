# ----------------------------------------------------------------------------
# late_steps.tcl  Edits of the top's fix stage for what its other steps leave
# ----------------------------------------------------------------------------
# Sourced by fix.tcl after port_skew.tcl, whose procedures these use. Each
# procedure takes what it uses as arguments and writes what it did to a
# report. What P16r's final layout showed in sign-off run S28, and its fix
# stage left, is given with each.

proc late_centre_um {inst dbu} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc late_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The STA pin of a name as reports print it (brackets bare)
proc late_sta_pin {name} {
  return [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
}

# The STA pin of a database pin (the database keeps brackets escaped)
proc late_iterm_pin {iterm} {
  return [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# A buffer of MASTER at LOCATION (um) in front of LOAD_PINS, which sit on
# the net of FIRST_PIN; returns its database instance (insert_buffer takes
# the name as a base and may add to it).
proc late_insert_buffer {master first_pin load_pins location name} {
  set inst [insert_buffer -buffer_cell $master -net [get_nets -of_objects $first_pin] -load_pins $load_pins \
    -location $location -buffer_name $name]
  if {$inst eq "" || $inst eq "NULL"} {
    error "late_steps: insert_buffer made no buffer $name"
  }
  return [sta::sta_to_db_inst $inst]
}

# The input of buffer INST moves to database net NET.
proc late_feed {inst net} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
      $iterm connect $net
      return
    }
  }
  error "late_steps: buffer [$inst getName] has no connected input"
}

# Register clock pins still over LIMIT_PS of slew at the current corner
# after the drivers were upsized move to a leaf net of the same clock gate
# whose driver stands within RADIUS_UM of the register, whose registers take
# their clock within WINDOW_PS of this register's, and whose own pins are
# under the limit; with no such leaf they take a buffer of their own. On P16r three pins stayed over (sign-off: 74.9 ps at TT,
# u_regs.b_pulse[3]_reg), 120 um from the BUFx16f of their leaf, the largest
# buffer, which stood within 20 um of its loads' centre and so did not move.
# Returns the number of pins moved and buffers added.
proc late_clock_pin_moves {block clock corner limit_ps radius_um window_ps report} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [port_skew_latencies $clock $corner] latencies mean
  set gates [dict create]
  set leaf_info [port_skew_leaves $block $clock $latencies gates]
  set file [open $report w]
  puts $file [format "register clock pins over %.1f ps at %s; leaf within %.1f um, arrival within %.1f ps" \
    $limit_ps $corner $radius_um $window_ps]
  set over {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  set leaf_slew [dict create]
  set clones [dict create]
  set moved 0
  foreach entry $over {
    lassign $entry name slew
    if {![dict exists $latencies $name]} {
      puts $file [format "stays  %-60s %6.1f ps  no clock arrival" $name $slew]
      continue
    }
    set arrival [dict get $latencies $name]
    set iterm [sta::sta_to_db_pin [late_sta_pin $name]]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set gate [port_skew_gate $block $net gates]
    lassign [late_centre_um $inst $dbu] x y
    set best ""
    set best_distance $radius_um
    dict for {leaf info} $leaf_info {
      lassign $info leaf_arrival leaf_gate lx ly count
      if {$leaf_gate ne $gate || $leaf eq [$net getName] || $count > 12
          || abs($leaf_arrival - $arrival) > $window_ps} {
        continue
      }
      set leaf_net [$block findNet $leaf]
      set driver [late_net_driver $leaf_net]
      if {$driver eq ""} {
        continue
      }
      lassign [late_centre_um [$driver getInst] $dbu] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance >= $best_distance} {
        continue
      }
      if {![dict exists $leaf_slew $leaf]} {
        set worst 0.0
        foreach load [$leaf_net getITerms] {
          if {[$load isInputSignal]} {
            set value [get_property [late_iterm_pin $load] slew_max]
            if {$value ne "" && $value > $worst} {
              set worst $value
            }
          }
        }
        dict set leaf_slew $leaf $worst
      }
      if {[dict get $leaf_slew $leaf] > $limit_ps - 10.0} {
        continue
      }
      set best $leaf
      set best_distance $distance
    }
    if {$best eq ""} {
      dict lappend clones [$net getName] [list $name $iterm $x $y $slew]
      continue
    }
    $iterm disconnect
    $iterm connect [$block findNet $best]
    incr moved
    puts $file [format "moved  %-60s %6.1f ps  %s -> %s (driver %.1f um away, arrival %+.1f ps)" $name $slew \
      [$net getName] $best $best_distance [expr {[lindex [dict get $leaf_info $best] 0] - $arrival}]]
  }
  # Pins with no such leaf: a buffer of the leaf driver's cell at their
  # centre, fed from the net in front of that driver, drives them, so that
  # the wire from the level above runs to them before the buffer rather
  # than after it.
  set added 0
  dict for {leaf members} $clones {
    set leaf_net [$block findNet $leaf]
    set driver [late_net_driver $leaf_net]
    set upstream "NULL"
    if {$driver ne ""} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          set upstream [$iterm getNet]
        }
      }
    }
    set names {}
    set load_pins {}
    set sx 0.0
    set sy 0.0
    foreach member $members {
      lassign $member name iterm x y slew
      lappend names [format "%s (%.1f ps)" $name $slew]
      lappend load_pins [late_sta_pin $name]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    if {$upstream eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts $file [format "stays  %s on %s: no leaf, and its driver is not a buffer" [join $names " "] $leaf]
      continue
    }
    set master [[[$driver getInst] getMaster] getName]
    set cx [expr {$sx / [llength $members]}]
    set cy [expr {$sy / [llength $members]}]
    set inst [late_insert_buffer $master [lindex $load_pins 0] $load_pins [list $cx $cy] eco_clock_clone_$added]
    late_feed $inst $upstream
    incr added
    puts $file [format "clone  %s on %s: no leaf; %s (%s) at %.1f %.1f from %s" [join $names " "] $leaf \
      [$inst getName] $master $cx $cy [$upstream getName]]
  }
  puts $file "pins over the limit [llength $over]  moved $moved  buffers $added"
  close $file
  return [expr {$moved + $added}]
}

# Tree nets: clock nets driven by a buffer, each with its driver pin
proc late_tree_nets {block} {
  set tree {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [late_net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lappend tree [list $net $driver]
  }
  return $tree
}

# The registers MEMBERS ({name iterm offset} each, offsets from the mean in
# ps) on leaf net LEAF take their clock through a new BUFFER at their
# centre, fed from the tree net of TREE of the same gate within RADIUS_UM
# whose estimated arrival (driver output, plus BUFFER_PS and PS_PER_UM for
# the wire to the buffer) comes nearest AIM ps from the mean, if that is at
# least 10 ps nearer than the latest member. Writes a line to FILE and
# returns 1 if a buffer was added.
proc late_tap {block gates_name tree leaf members corner mean aim radius_um buffer buffer_ps ps_per_um name file} {
  upvar 1 $gates_name gates
  set dbu [$block getDbUnitsPerMicron]
  set leaf_net [$block findNet $leaf]
  set gate [port_skew_gate $block $leaf_net gates]
  set sx 0.0
  set sy 0.0
  set worst -1e9
  set load_pins {}
  set names {}
  foreach member $members {
    lassign $member pin_name iterm off
    lassign [late_centre_um [$iterm getInst] $dbu] ix iy
    set sx [expr {$sx + $ix}]
    set sy [expr {$sy + $iy}]
    set worst [expr {max($worst, $off)}]
    lappend load_pins [late_sta_pin $pin_name]
    lappend names $pin_name
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set best ""
  set best_error [expr {abs($worst - $aim)}]
  set best_text ""
  foreach entry $tree {
    lassign $entry net driver
    if {[$net getName] eq $leaf || [port_skew_gate $block $net gates] ne $gate} {
      continue
    }
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [late_centre_um [$iterm getInst] $dbu] px py
      set distance [expr {min($distance, abs($px - $cx) + abs($py - $cy))}]
    }
    if {$distance > $radius_um} {
      continue
    }
    # Arrivals are read once a session: each new buffer would otherwise
    # bring the timing up to date again for the next group
    set key [$net getName]
    if {![info exists ::late_tree_arrival($key)]} {
      set ::late_tree_arrival($key) [clock_arrival [late_iterm_pin $driver] $corner]
    }
    set arrival $::late_tree_arrival($key)
    set estimate [expr {$arrival + $buffer_ps + $distance * $ps_per_um - $mean}]
    if {abs($estimate - $aim) + 10.0 < $best_error} {
      set best $net
      set best_error [expr {abs($estimate - $aim)}]
      set best_text [format "%s (driver %s at %.1f ps, %.1f um away, estimate %+.1f ps)" [$net getName] \
        [[$driver getInst] getName] $arrival $distance $estimate]
    }
  }
  if {$best eq ""} {
    puts $file [format "stays  %s on %s, worst %+.1f ps: no tree net nearer %+.1f ps" [join $names " "] $leaf $worst $aim]
    return 0
  }
  set inst [late_insert_buffer $buffer [lindex $load_pins 0] $load_pins [list $cx $cy] $name]
  late_feed $inst $best
  puts $file [format "tap    %s on %s, worst %+.1f ps: %s from %s" [join $names " "] $leaf $worst [$inst getName] $best_text]
  return 1
}

# Port registers that still take their clock later than TARGET ps after the
# mean, with no nearer leaf of their gate (port_skew.tcl), take it from a
# new buffer at their centre, fed from the tree net of the same gate within
# RADIUS_UM whose estimated arrival (driver output, plus BUFFER_PS for the
# new buffer and PS_PER_UM for the wire to it) is nearest the mean. On
# P16r the core reset synchronizer's first stage and the core reset root
# register took their clock 132 ps after the mean (sign-off S28) on a leaf
# whose sinks spread over 156 um at the west edge, behind two wire buffers
# that repair had put into the tree. Returns the number of buffers added.
proc late_port_taps {block clock corner skip target radius_um buffer buffer_ps ps_per_um report} {
  set dbu [$block getDbUnitsPerMicron]
  set pins [port_skew_registers $clock $skip]
  lassign [port_skew_latencies $clock $corner] latencies mean
  set file [open $report w]
  puts $file [format "mean clock latency at %s %.1f ps  target +-%.1f ps  radius %.1f um" $corner $mean $target $radius_um]
  set gates [dict create]
  # Late port registers, by leaf net
  set groups [dict create]
  dict for {name pin} $pins {
    if {![dict exists $latencies $name]} {
      continue
    }
    set off [expr {[dict get $latencies $name] - $mean}]
    if {$off <= $target} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend groups [[$iterm getNet] getName] [list $name $iterm $off]
  }
  set tree [late_tree_nets $block]
  set added 0
  dict for {leaf members} $groups {
    if {[late_tap $block gates $tree $leaf $members $corner $mean 0.0 $radius_um $buffer $buffer_ps $ps_per_um \
           eco_port_tap_$added $file]} {
      incr added
    }
  }
  puts $file "late port register groups [dict size $groups]  buffers added $added"
  close $file
  return $added
}

# Pins still over their slew or capacitance limit on the extraction, after
# repair_design and the drivers' upsizing, get a buffer halfway between the driver and the
# centre of the pins over the limit, which it then drives (an output pin
# over its capacitance limit counts with every load of its net). A net
# held because it is a port's takes no buffer. On P16r sign-off read 60
# pins over the slew limit at SS: answer registers at the end of 150 to
# 185 um of wire from a BUFx24, hold buffers 120 um from their fill port,
# the far half of a BUFx24's 70 loads, and an OR5x1 with 390 um to a tile
# pin over its capacitance limit. Returns {nets buffers}.
proc late_split_nets {block report_path buffer report} {
  set dbu [$block getDbUnitsPerMicron]
  set text [open $report_path]
  set lines [split [read $text] \n]
  close $text
  set groups [dict create]
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [late_sta_pin $name]
    if {$pin eq ""} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          dict set groups [$net getName] [$load getId] $load
        }
      }
    } else {
      dict set groups [$net getName] [$iterm getId] $iterm
    }
  }
  set file [open $report w]
  set buffers 0
  set index 0
  dict for {net_name loads} $groups {
    set net [$block findNet $net_name]
    set sx 0.0
    set sy 0.0
    set load_pins {}
    dict for {id load} $loads {
      lassign [late_centre_um [$load getInst] $dbu] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
      lappend load_pins [late_iterm_pin $load]
    }
    set count [dict size $loads]
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    set driver [late_net_driver $net]
    if {$driver eq ""} {
      # A port drives the net. Its first buffer cannot move towards a fill
      # port: in probe F4 the legalizer put every such buffer back, because
      # the halfway point lies over a tile of the north row.
      puts $file [format "stays  %-40s %d pins over: a port's net" $net_name $count]
      continue
    }
    if {[$net isDoNotTouch]} {
      puts $file [format "stays  %-40s %d pins over: held" $net_name $count]
      continue
    }
    lassign [late_centre_um [$driver getInst] $dbu] dx dy
    set mx [expr {($dx + $cx) / 2.0}]
    set my [expr {($dy + $cy) / 2.0}]
    set inst [late_insert_buffer $buffer [lindex $load_pins 0] $load_pins [list $mx $my] eco_split_$index]
    incr index
    incr buffers
    puts $file [format "split  %-40s %d of its loads (centre %.1f %.1f) behind %s at %.1f %.1f, driver %s at %.1f %.1f" \
      $net_name $count $cx $cy [$inst getName] $mx $my [[$driver getInst] getName] $dx $dy]
  }
  puts $file "nets [dict size $groups]  buffers $buffers"
  close $file
  return [list [dict size $groups] $buffers]
}
