# ----------------------------------------------------------------------------
# eco_steps.tcl  Procedures of the top's fix stage on the routed layout
# ----------------------------------------------------------------------------
# Sourced by fix.tcl. Procedures take what they use as arguments.

proc fix_log_minutes {summary step start} {
  set line [format "%-18s minutes %.1f" $step [expr {([clock seconds] - $start) / 60.0}]]
  puts $line
  puts $summary $line
  flush $summary
}

proc fix_log_line {summary line} {
  puts $line
  puts $summary $line
  flush $summary
}

# Pins of every signal net, each with its instance's location and
# orientation, by net name: a net whose entry changes needs a new route.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Names of the nets that are new or whose pins differ between two
# signatures
proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# Driver cells of the pins that a report_check_types -violators report
# names
proc violator_drivers {report_path} {
  set file [open $report_path]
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
  return [dict keys $drivers]
}

# Each named cell takes the strongest allowed cell of its family, the kit
# naming the drive after the x. Returns the number resized.
proc upsize_to_strongest {names barred_names} {
  set barred [dict create]
  foreach name $barred_names {
    dict set barred $name 1
  }
  set upsized 0
  foreach name $names {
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
  return $upsized
}

# Drivers of the register clock pins over LIMIT_PS of slew at the current
# corner's worst, clock gates' own pins aside. Each takes the next cell of
# BUFFERS. A buffer that is already the last of them and stands more than
# MOVE_UM from the centre of its loads moves there: on F1 the pin over the
# limit at TT by most (u_regs.overflow_row_arrive[214]_reg, 110.2 ps in
# sign-off run S25) hung on a BUFx16f 101 um west of its eleven registers,
# a wire buffer that repair had put on the leaf. Returns {drivers upsized
# moved}.
proc upsize_clock_drivers {limit_ps buffers {move_um 20}} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit_ps} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  set upsized 0
  set moved 0
  foreach name [dict keys $drivers] {
    set inst [get_cells [string map {[ \\[ ] \\]} $name]]
    set index [lsearch -exact $buffers [get_property $inst ref_name]]
    if {$index >= 0 && $index + 1 < [llength $buffers]
        && [replace_cell $inst [lindex [get_lib_cells */[lindex $buffers [expr {$index + 1}]]] 0]]} {
      incr upsized
      continue
    }
    set db_inst [sta::sta_to_db_inst $inst]
    if {![string match BUF* [[$db_inst getMaster] getName]]} {
      continue
    }
    set dbu [[$db_inst getBlock] getDbUnitsPerMicron]
    set sx 0
    set sy 0
    set count 0
    foreach iterm [$db_inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          set box [[$load getInst] getBBox]
          incr sx [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sy [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
    }
    if {!$count} {
      continue
    }
    set box [$db_inst getBBox]
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    if {abs($cx - ([$box xMin] + [$box xMax]) / 2) + abs($cy - ([$box yMin] + [$box yMax]) / 2) > $move_um * $dbu} {
      $db_inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
      $db_inst setPlacementStatus PLACED
      incr moved
    }
  }
  return [list [dict size $drivers] $upsized $moved]
}

# Wires of the signal nets that a router marker report names are destroyed,
# so that the next route finds them a new path. Returns their names.
proc destroy_marker_nets {block report_path} {
  set file [open $report_path]
  set text [read $file]
  close $file
  set names [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  set destroyed {}
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend destroyed $name
    }
  }
  return $destroyed
}
