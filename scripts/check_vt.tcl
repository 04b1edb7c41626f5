# ==========================================================================
# check_vt.tcl  SLVT share of standard cells at both levels
# ==========================================================================

set limit       0.32
set partitions  4

proc stop {message} {
  puts "CHECK_VT FAIL: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# --------------------------------------------------------------------------
# Cell counts of one database
# --------------------------------------------------------------------------
# Cells without signal pins (taps, fill, decap) are not counted, so that
# filling the rows does not dilute the share.
proc count_cells {file} {
  if {![file exists $file]} {
    stop "database $file is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $file} message]} {
    stop "cannot read $file: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    stop "$file holds no block"
  }
  set block [$chip getBlock]
  set counts [dict create design [$block getName] LVT 0 RVT 0 SLVT 0 physical 0]
  set blocks [dict create]
  set flavours {L LVT R RVT SL SLVT}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr blocks $name
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      dict incr counts physical
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag]} {
      stop "cannot tell the Vt of $name ([$inst getName]) in $file"
    }
    dict incr counts [dict get $flavours $tag]
  }
  odb::dbDatabase_destroy $db
  dict set counts blocks $blocks
  return $counts
}

proc share {counts} {
  set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  if {$total == 0} {
    stop "[dict get $counts design] has no standard cells"
  }
  return [expr {double([dict get $counts SLVT]) / $total}]
}

# --------------------------------------------------------------------------
# Levels
# --------------------------------------------------------------------------
set_thread_count 4
set simd_db [setting VT_SIMD_DB build/oban_simd/final.odb]
set cu_db   [setting VT_CU_DB build/oban_cu/final.odb]
set simd    [count_cells $simd_db]
set cu      [count_cells $cu_db]

set partition [dict get $simd design]
set placed 0
if {[dict exists $cu blocks $partition]} {
  set placed [dict get $cu blocks $partition]
}
if {$placed != $partitions} {
  stop "$cu_db holds $placed instances of $partition, not $partitions"
}

set overall [dict create design overall]
foreach flavour {LVT RVT SLVT physical} {
  dict set overall $flavour [expr {$placed * [dict get $simd $flavour] + [dict get $cu $flavour]}]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
puts [format "%-10s %6s %8s %8s %8s %8s %8s" level copies LVT RVT SLVT "SLVT %" physical]
set failures {}
set figures {}
foreach {counts copies} [list $simd $placed $cu 1 $overall -] {
  set fraction [share $counts]
  set design [dict get $counts design]
  puts [format "%-10s %6s %8d %8d %8d %8.1f %8d" $design $copies \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] \
    [expr {100.0 * $fraction}] [dict get $counts physical]]
  lappend figures [format "%s %.1f%%" $design [expr {100.0 * $fraction}]]
  if {$fraction > $limit} {
    lappend failures $design
  }
}

set summary "SLVT [join $figures {, }] (limit [expr {round(100 * $limit)}]%) from $simd_db and $cu_db"
if {[llength $failures]} {
  stop "$summary, over the limit: [join $failures {, }]"
}
puts "CHECK_VT PASS: $summary"
