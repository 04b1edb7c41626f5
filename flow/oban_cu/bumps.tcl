# ==========================================================================
# bumps.tcl  Bump plan of the top and its M9 straps
# ==========================================================================
# Each rail's pads stand on a 50 um grid of their own, the two rails 25 um
# apart in x and in y, each pad a 16 um square (specification 7). Under each
# pad column runs an M9 strap of the pad's rail. A rail has a second strap
# 12.5 um east of each of its columns, so that M9 keeps four straps in
# 50 um, and no strap of the other rail lies under a pad.
# Read by flow/oban_cu/pdn.tcl and by scripts/bump_sources.tcl (tclsh).

set bump_pitch     50.0
set bump_stagger   25.0
set bump_size      16.0
# Centre of the south-west pad of each rail
set bump_origin    {VDD {10.8 15.0} VSS {35.8 40.0}}
# Feed points along the strap, across the pad's footprint
set bump_feed_step 2.0

set m9_width       1.6
set m9_second      12.5

# Pads whose footprint lies inside the die, as {net x y} in um.
proc bump_pads {die_width die_height} {
  set pads {}
  set half [expr {$::bump_size / 2.0}]
  foreach {net origin} $::bump_origin {
    lassign $origin x0 y0
    for {set x $x0} {$x + $half <= $die_width + 1e-9} {set x [expr {$x + $::bump_pitch}]} {
      if {$x - $half < -1e-9} continue
      for {set y $y0} {$y + $half <= $die_height + 1e-9} {set y [expr {$y + $::bump_pitch}]} {
        if {$y - $half < -1e-9} continue
        lappend pads [list $net $x $y]
      }
    }
  }
  return $pads
}

# Feed points of one pad: on its strap's centre line, across its footprint.
proc bump_feeds {x y} {
  set points {}
  set half [expr {$::bump_size / 2.0}]
  for {set offset [expr {-$half}]} {$offset <= $half + 1e-9} {set offset [expr {$offset + $::bump_feed_step}]} {
    lappend points [list $x [expr {$y + $offset}]]
  }
  return $points
}
