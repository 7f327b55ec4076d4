# ----------------------------------------------------------------------------
# restitch.tcl  Scan chains of the top reordered by clock leaf after the tree
# ----------------------------------------------------------------------------
# The stitch after global placement orders each chain by location alone, so
# that neighbours on a chain often hang on different leaves of the tree, or
# one behind a clock gate and one not. In P12 after the tree's hold repair,
# 1,608 of the 1,911 hold misses at FF were scan inputs (worst -187.3 ps,
# between registers clocked 243 ps apart), and hold repair had spent its cap
# of 10% of the cells. Here each chain of the top keeps its flops, its first
# flop and its last flop, and its inner flops are regrouped so that the flops
# of one clock net follow each other; the groups keep the order in which the
# chain met them (the median of their members' places on it), which keeps
# the chain's path along the spine. Buffers that fed only a moved scan input are
# removed.
#
# Sourced from cts.tcl once the tree is built. Procedures take what they use
# as arguments, since the script may be sourced inside a procedure.

proc restitch_driver {net} {
  # The instance terminal or port that drives net, or "" if none
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

proc restitch_source {iterm} {
  # What feeds a scan input through buffers: a flop instance, a port name
  # prefixed with "port:", or an error
  set net [$iterm getNet]
  for {set hops 0} {$hops < 64} {incr hops} {
    if {$net eq "NULL"} {
      error "restitch: [[$iterm getInst] getName]/SI has no driver"
    }
    set source [restitch_driver $net]
    if {$source eq ""} {
      error "restitch: net [$net getName] at [[$iterm getInst] getName]/SI has no driver"
    }
    if {[string match *dbBTerm* $source]} {
      return "port:[$source getName]"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {[string match BUF* $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    error "restitch: [[$iterm getInst] getName]/SI is fed through $master [$inst getName]"
  }
  error "restitch: no flop within 64 buffers of [[$iterm getInst] getName]/SI"
}

proc restitch_hops {chain dbu} {
  set length 0
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
  return [expr {double($length) / $dbu}]
}

proc restitch_changes {chain} {
  # Links between flops on different clock nets
  set changes 0
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
      incr changes
    }
  }
  return $changes
}

proc restitch_chains {block chains report} {
  set dbu [$block getDbUnitsPerMicron]
  # Predecessor of every scan flop
  set heads {}
  set flops 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    incr flops
    set source [restitch_source [$inst findITerm SI]]
    if {[string match port:* $source]} {
      dict set heads [string range $source 5 end] $inst
    } else {
      if {[info exists next($source)]} {
        error "restitch: [$source getName] feeds two scan inputs"
      }
      set next($source) $inst
    }
  }

  set file [open $report w]
  puts $file [format "%-6s %7s %7s %12s %12s %10s %10s" chain flops groups "links before" "links after" \
    "um before" "um after"]
  set walked 0
  foreach index $chains {
    set port "scan_in\[$index\]"
    if {![dict exists $heads $port]} {
      error "restitch: no flop takes $port"
    }
    set chain {}
    set flop [dict get $heads $port]
    while {1} {
      lappend chain $flop
      if {[llength $chain] > $flops} {
        error "restitch: chain $index loops"
      }
      if {![info exists next($flop)]} break
      set flop $next($flop)
    }
    incr walked [llength $chain]
    if {[llength $chain] < 3} {
      puts $file [format "%-6d %7d  too short to reorder" $index [llength $chain]]
      continue
    }

    # Groups by clock net, in the order the chain meets them
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set inner [lrange $chain 1 end-1]
    set members [dict create]
    set place 0
    foreach flop $inner {
      dict lappend members [[$flop findITerm CLK] getNet] [list $place $flop]
      incr place
    }
    # A group takes the median of its members' places: a leaf that straddles
    # the middle of a band has members on the way out and on the way back,
    # and their mean, between the two, put it far from both (P13: 119 mm
    # of chain wire became 292 mm).
    set groups {}
    dict for {net entries} $members {
      set entries [lsort -integer -index 0 $entries]
      set median [lindex $entries [expr {[llength $entries] / 2}] 0]
      lappend groups [list $median $entries]
    }
    set order [list $first]
    foreach group [lsort -integer -index 0 $groups] {
      foreach entry [lindex $group 1] {
        lappend order [lindex $entry 1]
      }
    }
    lappend order $last

    # Each inner flop and the last take the output net of the flop before
    # them; a scan input already there stays.
    set previous $first
    foreach flop [lrange $order 1 end] {
      set own [[$previous findITerm QN] getNet]
      set si [$flop findITerm SI]
      if {[$si getNet] ne $own} {
        $si disconnect
        $si connect $own
      }
      set previous $flop
    }
    puts $file [format "%-6d %7d %7d %12d %12d %10.0f %10.0f" $index [llength $chain] [dict size $members] \
      [restitch_changes $chain] [restitch_changes $order] [restitch_hops $chain $dbu] [restitch_hops $order $dbu]]
  }

  # Buffers left without a load, and the nets behind them
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      set output [$inst findITerm Y]
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getBTerms]] || [llength [$net getITerms]] > 1)} continue
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      if {$input ne "NULL" && ![llength [$input getITerms]] && ![llength [$input getBTerms]]} {
        odb::dbNet_destroy $input
      }
      incr removed
      set found 1
    }
  }
  puts $file "scan flops $flops, on the reordered chains $walked, buffers removed $removed"
  close $file
  puts "restitch: $walked of $flops scan flops on chains $chains reordered, $removed buffers removed"
}
