# ----------------------------------------------------------------------------
# ir_estimate.tcl  Static drop of the top's grid, estimated before routing
# ----------------------------------------------------------------------------
# An estimate for judging a grid at placement, not a sign-off figure. It reads
# a placed or later database and feeds each supply net at the bump points of
# pins.py (four points on the strap under each 16 um pad).
#
# Loads:
#   - standard cells: Liberty power at the typical corner with an input
#     activity of IR_ACTIVITY (no workload);
#   - SRAMs: the specification's estimates (1.2 mW a 256 x 32, 0.5 mW a
#     64 x 21, 2.0 mW a 256 x 64) when IR_SRAM_POWER is "spec", or their
#     Liberty power when it is "liberty";
#   - tiles: IR_TILE_MW each, drawn at their supply pins.
# Resistances: the sheet and cut resistances that the sign-off command applied
# in its IR run of run S8, since the technology LEF gives none.
#
# Environment: IR_DB, IR_SOURCES (toml of pins.py), IR_REPORT, IR_NETS,
# IR_ACTIVITY, IR_SRAM_POWER, IR_TILE_MW, TYPICAL_LIBS, SDC_FILE.

foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(IR_DB)
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

# Resistances
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8
                      M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401} {
  [$tech findLayer $layer] setResistance $ohms
}

# Loads
set_power_activity -input -activity $::env(IR_ACTIVITY)
set spec_mw {fakeram7_256x32 1.2 fakeram7_64x21 0.5 fakeram_256x64 2.0}
set macro_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "merge_tile"} {
    set mw $::env(IR_TILE_MW)
  } elseif {[dict exists $spec_mw $master] && $::env(IR_SRAM_POWER) eq "spec"} {
    set mw [dict get $spec_mw $master]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  set macro_mw [expr {$macro_mw + $mw}]
}

# Feed points
# Each point becomes a square of the strap's width on M9, and the nets' own
# pins (the whole M9 straps) are taken off.
set file [open $::env(IR_SOURCES)]
set text [read $file]
close $file
set m9 [$tech findLayer M9]
set half [expr {round(0.8 * $dbu)}]
foreach name $::env(IR_NETS) {
  set net [$block findNet $name]
  if {![regexp "sources\\.$name = \\\[(\[^\n\]*)\\\]" $text -> list]} {
    puts "ir_estimate: no sources for $name"
    exit 1
  }
  set points [regexp -all -inline {\["M9", ([0-9.]+), ([0-9.]+)\]} $list]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  set bpin [odb::dbBPin_create $bterm]
  set count 0
  foreach {all x y} $points {
    set cx [expr {round($x * $dbu)}]
    set cy [expr {round($y * $dbu)}]
    odb::dbBox_create $bpin $m9 [expr {$cx - $half}] [expr {$cy - $half}] [expr {$cx + $half}] [expr {$cy + $half}]
    incr count
  }
  $bpin setPlacementStatus FIRM
  puts "ir_estimate: $name fed at $count points"
}

# Analysis
set report [open $::env(IR_REPORT) w]
puts $report "IR estimate of $::env(IR_DB)"
puts $report [format "SRAM power %s, activity %s, tiles %s mW each, macros and tiles %.1f mW" \
  $::env(IR_SRAM_POWER) $::env(IR_ACTIVITY) $::env(IR_TILE_MW) $macro_mw]
foreach name $::env(IR_NETS) {
  set stem [file rootname $::env(IR_REPORT)]_$name
  set_pdnsim_net_voltage -net $name -voltage [expr {$name eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $name -voltage_file $stem.voltage.csv
  # The worst instance and the worst of each kind, from the voltage file
  set file [open $stem.voltage.csv]
  gets $file
  set worst {}
  while {[gets $file line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set found [$block findInst $inst]
    if {$found eq "NULL"} {
      set found [$block findInst [string map {\\ {}} $inst]]
    }
    if {$found eq "NULL"} {
      set kind "unnamed"
    } else {
      set master [[$found getMaster] getName]
      set kind [expr {[string match fakeram* $master] || $master eq "merge_tile" ? $master : "cells"}]
    }
    set drop [expr {$name eq "VDD" ? 0.7 - $volts : $volts}]
    if {![dict exists $worst $kind] || $drop > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $drop $inst $x $y]
    }
  }
  close $file
  dict for {kind item} $worst {
    lassign $item drop inst x y
    puts $report [format "%-4s %-16s worst drop %6.2f mV (%5.2f%%) at %s (%s, %s)" $name $kind \
      [expr {$drop * 1e3}] [expr {$drop / 0.7 * 100}] $inst $x $y]
  }
  flush $report
}
close $report
