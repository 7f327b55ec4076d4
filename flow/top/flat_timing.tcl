# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat timing and clock skew across tiles and top
# ----------------------------------------------------------------------------
# One corner a session: with several corners loaded, latencies of one corner
# leak into the other.
set corner $::env(FLAT_CORNER)
set report_file $::env(REPORTS_DIR)/7_flat_$corner.rpt
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "flat: FAIL $message"
}

# Catch every error, so that a missing file or a report that cannot be made
# ends the session with a failure rather than a partial pass.
if {[catch {

# ----------------------------------------------------------------------------
# Netlists, parasitics and constraints
# ----------------------------------------------------------------------------
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(DESIGN_NAME)

set tiles {}
foreach cell [get_cells -filter "ref_name == merge_tile"] {
  lappend tiles [get_full_name $cell]
}
set tiles [lsort -dictionary $tiles]
if {[llength $tiles] != 16} {
  error "linked [llength $tiles] tiles, not 16"
}

set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_spef $::env(TOP_SPEF)
foreach tile $tiles {
  read_spef -path $tile $::env(TILE_SPEF)
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
set file [open $report_file w]
puts $file "Flat timing of $::env(DESIGN_NAME) at corner $corner, 16 tiles from their routed netlist"
puts $file "and parasitics, mode from [file tail $::env(FLAT_SDC)]. Times in ps.\n"

set setup_wns [expr {[sta::worst_slack_cmd max] * 1e12}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e12}]
set hold_tns [expr {[sta::total_negative_slack_cmd min] * 1e12}]
puts $file [format "%-28s %10.1f" "setup WNS" $setup_wns]
puts $file [format "%-28s %10.1f" "setup TNS" $setup_tns]
puts $file [format "%-28s %10.1f" "hold WNS" $hold_wns]
puts $file [format "%-28s %10.1f" "hold TNS" $hold_tns]
if {$setup_wns < 0} {
  fail "setup WNS [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0} {
  fail "hold WNS [format %.1f $hold_wns] ps"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The arrival of a register is the mean of its early and late rising clock
# arrivals.
proc clock_arrival {pin} {
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[string match "*(clock*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

# A fan-in or fan-out end may be a port, which has no instance.
proc register_clock {pin} {
  set instance [$pin instance]
  if {$instance eq "NULL" || $instance eq ""} {
    return ""
  }
  set reference [[$instance cell] name]
  if {![string match {SDF*} $reference] && ![string match {DFF*} $reference]} {
    return ""
  }
  return [get_pins [get_full_name $instance]/CLK]
}

# Registers of the whole hierarchy, SRAMs aside
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} continue
  dict set arrivals [get_full_name $pin] [clock_arrival $pin]
}
set values [lsort -real [dict values $arrivals]]
puts $file ""
puts $file [format "%-28s %10d" "registers" [llength $values]]
puts $file [format "%-28s %10.1f" "earliest arrival" [lindex $values 0]]
puts $file [format "%-28s %10.1f" "latest arrival" [lindex $values end]]
puts $file [format "%-28s %10.1f" "arrival spread" [expr {[lindex $values end] - [lindex $values 0]}]]

# ----------------------------------------------------------------------------
# Skew across the hierarchy
# ----------------------------------------------------------------------------
# The skew of every launch and capture pair that a path joins, as the timer
# reports it, less the clock uncertainty that it adds.
set limit $::env(SKEW_LIMIT_PS)
foreach check {setup hold} {
  # report_clock_skew prints rather than returns, and stops on its own
  # -clocks option here, so the report of every clock goes through a file
  # and the clk section is cut from it.
  set skew_file $::env(REPORTS_DIR)/7_flat_${corner}_skew_$check.rpt
  report_clock_skew -$check -digits 1 > $skew_file
  set skew_channel [open $skew_file]
  set text [read $skew_channel]
  close $skew_channel
  if {![regexp {Clock clk\n(.*?)(\nClock |$)} $text -> text]} {
    error "no clk section in report_clock_skew -$check"
  }
  if {![regexp {([-\d.]+) source latency (\S+)} $text -> source from] ||
      ![regexp {([-\d.]+) target latency (\S+)} $text -> target to] ||
      ![regexp {([-\d.]+) clock uncertainty} $text -> uncertainty] ||
      ![regexp {([-\d.]+) CRPR} $text -> crpr]} {
    error "cannot read report_clock_skew -$check: $text"
  }
  set skew [expr {abs($source + $target + $crpr)}]
  puts $file [format "%-28s %10.1f   %s to %s" "$check skew" $skew $from $to]
  if {$skew > $limit} {
    fail "$check skew [format %.1f $skew] ps over $limit ps ($from to $to)"
  }
}

# ----------------------------------------------------------------------------
# Tile port registers against their spine neighbours
# ----------------------------------------------------------------------------
# Each tile port meets a register inside the tile and one or more in the
# spine. Every such pair is held to the tighter limit.
set port_limit $::env(PORT_SKEW_LIMIT_PS)
puts $file ""
puts $file [format "%-12s %6s %8s  %s" tile pairs "worst" "pair"]
set pairs_over 0
set pairs_all 0
foreach tile $tiles {
  set worst 0.0
  set worst_pair ""
  set count 0
  foreach port [get_pins $tile/*] {
    set name [get_full_name $port]
    if {[string match */clk $name] || [string match */scan_* $name] || [string match */test_mode $name]} continue
    if {[get_property $port direction] eq "input"} {
      set inside [get_fanout -from $port -flat -endpoints_only]
      set outside [get_fanin -to $port -flat -startpoints_only]
    } else {
      set inside [get_fanin -to $port -flat -startpoints_only]
      set outside [get_fanout -from $port -flat -endpoints_only]
    }
    set inside_clocks {}
    foreach pin $inside {
      set clock [register_clock $pin]
      if {$clock ne "" && [string match $tile/* [get_full_name $clock]]} {
        lappend inside_clocks [get_full_name $clock]
      }
    }
    set outside_clocks {}
    foreach pin $outside {
      set clock [register_clock $pin]
      if {$clock ne "" && ![string match $tile/* [get_full_name $clock]]} {
        lappend outside_clocks [get_full_name $clock]
      }
    }
    foreach first [lsort -unique $inside_clocks] {
      foreach second [lsort -unique $outside_clocks] {
        if {![dict exists $arrivals $first] || ![dict exists $arrivals $second]} continue
        set difference [expr {abs([dict get $arrivals $first] - [dict get $arrivals $second])}]
        incr count
        incr pairs_all
        if {$difference > $port_limit} {
          incr pairs_over
        }
        if {$difference > $worst} {
          set worst $difference
          set worst_pair "$first $second"
        }
      }
    }
  }
  if {!$count} {
    error "$tile has no register pairs at its ports"
  }
  puts $file [format "%-12s %6d %8.1f  %s" $tile $count $worst $worst_pair]
}
puts $file [format "%-28s %10d of %d" "port pairs over limit" $pairs_over $pairs_all]
if {$pairs_over} {
  fail "$pairs_over of $pairs_all tile port register pairs differ by more than $port_limit ps"
}

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
puts $file ""
close $file
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report_file

} message]} {
  fail "report not made: $message"
}

if {[llength $failures]} {
  set file [open $report_file a]
  puts $file "\nFAIL\n[join $failures \n]"
  close $file
  puts "flat: $corner FAIL, [llength $failures] limit(s) missed, see $report_file"
  exit 1
}
set file [open $report_file a]
puts $file "\nPASS"
close $file
puts "flat: $corner PASS"
exit 0
