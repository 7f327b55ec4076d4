# ----------------------------------------------------------------------------
# regions.tcl  Cache flip-flops fenced beside their SRAMs and tiles
# ----------------------------------------------------------------------------
# Left to wire length, the placer gathers the all-to-all cache (spine slices,
# column registers, banks) in the middle of the spine, and every tile then
# reaches it over up to 500 um (runs P3 and P4). Each tile column gets a
# fence across the SRAM row that holds the flip-flops of its two banks, its
# column registers and the spine slices of its two tiles. Their logic,
# which keeps no hierarchical names, follows them by wire length.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_centre [expr {([$core yMin] + [$core yMax]) / 2}]
set half_band [expr {int($::env(CACHE_FENCE_HALF_HEIGHT_UM) * $dbu)}]

# Column boxes from the south tiles
set fences {}
for {set column 0} {$column < 8} {incr column} {
  set tile [$block findInst u_tile_[expr {2 * $column}]]
  if {$tile eq "NULL"} {
    error "regions: no u_tile_[expr {2 * $column}]"
  }
  set box [$tile getBBox]
  set inset [expr {int($::env(CACHE_FENCE_INSET_UM) * $dbu)}]
  set region [odb::dbRegion_create $block cache_column_$column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {[$box xMin] + $inset}] [expr {$spine_centre - $half_band}] \
    [expr {[$box xMax] - $inset}] [expr {$spine_centre + $half_band}]
  set group [odb::dbGroup_create $region cache_column_$column]
  dict set fences $column $group
}

# Members by name
set divisors {tag 320 set 96 word 32 way 48 entry 48 match 32 probe_set 6 probe_tag 20 probe_match 2}
set counts [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match DFF* $master]} continue
  set name [string map {\\ {}} [$inst getName]]
  set column -1
  if {[regexp {^u_cache\.g_bank\[(\d+)\]\.} $name -> bank]} {
    set column [expr {$bank / 2}]
  } elseif {[regexp {^u_cache\.g_spine\[(\d+)\]\.} $name -> tile]} {
    set column [expr {$tile / 2}]
  } elseif {[regexp {^u_cache\.column_([a-z_]+)\[(\d+)\]_reg$} $name -> field index]} {
    if {![dict exists $divisors $field]} {
      error "regions: no column layout for u_cache.column_$field"
    }
    set column [expr {$index / [dict get $divisors $field]}]
  }
  if {$column < 0} continue
  [dict get $fences $column] addInst $inst
  dict incr counts $column
}
dict for {column count} $counts {
  puts "regions: column $column fence holds $count flip-flops"
}
if {[dict size $counts] != 8} {
  error "regions: only [dict size $counts] columns got flip-flops"
}
