# ----------------------------------------------------------------------------
# tile_balance.tcl  Tile clock pins against their spine neighbours
# ----------------------------------------------------------------------------
# A tile's registers take their clock at its pin arrival plus the mean of the
# clock tree paths of its Liberty view. The registers of the top that sit on
# a tile's ports (the spine neighbours, finding R13 of the design review)
# should see the tile's registers within a few tens of ps. The tree stage
# balances the tiles on placement parasitics; on P15's extracted final
# layout the tile pins came 77 ps earlier than there (u_tile_1: 637.0 ps at
# the tree, 559.8 ps final at SS) while the registers' mean moved by 32 ps,
# which left the answer select into the tiles as the worst path (-145.0 ps).
#
# Sourced by fix.tcl, after clock_report.tcl (clock_arrival). Procedures take
# what they use as arguments.

# Mean internal clock latency of the tile at SS, from its Liberty view
proc tile_internal_latency {liberty_path} {
  set file [open $liberty_path]
  set liberty [read $file]
  close $file
  if {![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $liberty -> early] ||
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)} $liberty -> late]} {
    error "tile balance: no clock tree paths in $liberty_path"
  }
  return [expr {($early + $late) / 2.0}]
}

# For each tile instance, the scan flip-flops of the top on its ports,
# directly or through one buffer (the tree stage's measure)
proc tile_neighbours {block clock_net} {
  set neighbours [dict create]
  foreach tile [$block getInsts] {
    if {[[$tile getMaster] getName] ne "merge_tile"} continue
    set flops {}
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getName] eq $clock_net} continue
      set nets [list $net]
      foreach other [$net getITerms] {
        if {[string match BUF* [[[$other getInst] getMaster] getName]]} {
          foreach buffer_term [[$other getInst] getITerms] {
            if {[$buffer_term getSigType] eq "SIGNAL" && [$buffer_term getNet] ne "NULL"
                && [$buffer_term getNet] ne $net} {
              lappend nets [$buffer_term getNet]
            }
          }
        }
      }
      foreach hop $nets {
        foreach other [$hop getITerms] {
          if {[string match SDF* [[[$other getInst] getMaster] getName]]} {
            dict set flops [[$other getInst] getName] 1
          }
        }
      }
    }
    if {![dict size $flops]} {
      error "tile balance: [$tile getName] has no spine registers at its ports"
    }
    dict set neighbours [$tile getName] [dict keys $flops]
  }
  return $neighbours
}

# Per tile: pin arrival, internal arrival, neighbours' mean and how early
# the tile's registers run against them, at CORNER, in ps
proc tile_offsets {neighbours internal corner} {
  set offsets [dict create]
  dict for {name flops} $neighbours {
    set pin [clock_arrival [get_pins $name/clk] $corner]
    set sum 0.0
    foreach flop $flops {
      set sum [expr {$sum + [clock_arrival [get_pins $flop/CLK] $corner]}]
    }
    set spine [expr {$sum / [llength $flops]}]
    dict set offsets $name [list $pin [expr {$pin + $internal}] $spine [expr {$spine - $pin - $internal}]]
  }
  return $offsets
}

# Delay buffers in front of the clock pin of each tile that runs more than
# STEP_PS early, one a tile and round, for up to ROUNDS rounds. The table of
# each round goes to FILE. Returns the number of buffers inserted.
proc tile_balance {block neighbours internal corner buffer step_ps rounds file} {
  set dbu [$block getDbUnitsPerMicron]
  set inserted 0
  puts $file [format "%-12s %5s %9s %9s %9s %8s" tile round pin internal spine early]
  for {set round 0} {$round <= $rounds} {incr round} {
    set late 0
    dict for {name entry} [tile_offsets $neighbours $internal $corner] {
      lassign $entry pin inside spine early
      puts $file [format "%-12s %5d %9.1f %9.1f %9.1f %8.1f" $name $round $pin $inside $spine $early]
      if {$round < $rounds && $early > $step_ps} {
        set clock_pin [get_pins $name/clk]
        set box [[[$block findInst $name] findITerm clk] getBBox]
        insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $clock_pin] -load_pins [list $clock_pin] \
          -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
          -buffer_name ${name}_clock_fix_$round
        incr late
        incr inserted
      }
    }
    flush $file
    if {!$late} break
  }
  return $inserted
}
