# ==========================================================================
# channel_use.tcl  Cell area against row area by top channel
# ==========================================================================

source flow/oban_cu/setup.tcl
set source [env_or CHANNEL_DB $build/placed.odb]
set target [env_or CHANNEL_REPORT $build/reports/channel_use.rpt]
read_db $source
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Partitions from south to north
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 4} {
  error "channel_use: [llength $partitions] partitions in $source"
}
set partitions [lsort -integer -index 2 $partitions]
set part_x0 [tcl::mathfunc::min {*}[lmap p $partitions {lindex $p 1}]]
set part_x1 [tcl::mathfunc::max {*}[lmap p $partitions {lindex $p 3}]]

# Horizontal channels take the names of the floorplan's fences.
set channel_names {edge_south pair_south middle pair_north edge_north}

proc region_of {x y} {
  if {$x < $::part_x0} {
    return west
  }
  if {$x > $::part_x1} {
    return east
  }
  set index 0
  foreach p $::partitions {
    lassign $p name x0 y0 x1 y1
    if {$y < $y0} {
      return [lindex $::channel_names $index]
    }
    if {$y <= $y1} {
      return "over_$name"
    }
    incr index
  }
  return [lindex $::channel_names $index]
}

# Rows
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  dict set rows $region [expr {([dict exists $rows $region] ? [dict get $rows $region] : 0.0) + $area}]
}

# Standard cells, fill and taps left out
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || ![$inst isPlaced]} continue
  if {[$master getType] ne "CORE"} continue
  set box [$inst getBBox]
  set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {![dict exists $rows $region]} {
    error "channel_use: [$inst getName] stands in $region, which has no rows"
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set cells $region [expr {([dict exists $cells $region] ? [dict get $cells $region] : 0.0) + $area}]
}

file mkdir [file dirname $target]
set handle [open $target w]
puts $handle "cell area against row area by region, $source"
puts $handle [format "%-12s %10s %10s %8s" region rows_um2 cells_um2 use]
set total_rows 0.0
set total_cells 0.0
foreach region [lsort [dict keys $rows]] {
  set row_area [dict get $rows $region]
  set cell_area [expr {[dict exists $cells $region] ? [dict get $cells $region] : 0.0}]
  set total_rows [expr {$total_rows + $row_area}]
  set total_cells [expr {$total_cells + $cell_area}]
  puts $handle [format "%-12s %10.0f %10.0f %7.1f%%" $region $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
}
puts $handle [format "%-12s %10.0f %10.0f %7.1f%%" total $total_rows $total_cells [expr {100.0 * $total_cells / $total_rows}]]
close $handle
puts "channel_use: $target"
