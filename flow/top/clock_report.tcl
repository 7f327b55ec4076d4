# ----------------------------------------------------------------------------
# clock_report.tcl  Register clock arrivals of a top session, by percentile
# ----------------------------------------------------------------------------
# Sourced by the stages after the tree. The tree step measures the arrivals
# on placement parasitics; global route measures them again on the routed
# guides, where in P5 some leaves came out 250 ps later than the tree step
# had seen them.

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
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e12}]
}

# Arrivals at corner of every stride-th flip-flop clocked by net_pattern's
# leaves, with percentiles, the latest 40 and the modules that hold the
# registers more than late_ps after the median.
proc report_register_arrivals {path corner stride late_ps} {
  set flops {}
  set index 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {[incr index] % $stride} continue
    lappend flops [$inst getName]
  }
  if {[llength $flops] < 50} {
    error "clock report: only [llength $flops] flip-flops sampled"
  }
  set arrivals {}
  foreach flop $flops {
    lappend arrivals [list [clock_arrival [get_pins $flop/CLK] $corner] $flop]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set count [llength $arrivals]
  set median [lindex $arrivals [expr {$count / 2}] 0]
  set file [open $path w]
  puts $file "Clock arrivals at $corner of $count flip-flops (every ${stride}th), ps"
  foreach {label fraction} {min 0.0 p1 0.01 p10 0.1 median 0.5 p90 0.9 p99 0.99 max 1.0} {
    set at [expr {min($count - 1, int($fraction * $count))}]
    puts $file [format "%-8s %9.1f  %s" $label {*}[lindex $arrivals $at]]
  }
  set modules [dict create]
  foreach entry $arrivals {
    lassign $entry arrival flop
    if {$arrival <= $median + $late_ps} continue
    regsub -all {\\?\[\d+\\?\]} $flop {[]} module
    regsub {\.[^.]*$} $module {} module
    dict incr modules $module
  }
  puts $file "\nSampled flip-flops more than $late_ps ps after the median, by module:"
  foreach {module number} [lsort -stride 2 -index 1 -integer -decreasing $modules] {
    puts $file [format "%6d  %s" $number $module]
  }
  puts $file "\nLatest 40:"
  foreach entry [lrange $arrivals end-39 end] {
    puts $file [format "%9.1f  %s" {*}$entry]
  }
  close $file
  return $median
}
