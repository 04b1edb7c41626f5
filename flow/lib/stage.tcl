# ==========================================================================
# stage.tcl  OpenROAD stage loading, saving, reports and checks
# ==========================================================================

# --------------------------------------------------------------------------
# Databases
# --------------------------------------------------------------------------
proc open_stage {build stage macros sdc} {
  read_db $build/$stage.odb
  read_libraries $macros
  read_constraints $sdc
}

proc save_stage {build stage} {
  write_db $build/$stage.odb
  puts "saved $build/$stage.odb"
}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# Every object query in the SDC must match something, so a constraint that
# names a missing port or cell stops the flow instead of vanishing.
set ::strict_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins}

proc read_constraints {sdc} {
  foreach query $::strict_queries {
    rename ::$query ::loose_$query
    proc ::$query {args} [string map [list QUERY $query] {
      if {[catch {uplevel 1 [list ::loose_QUERY {*}$args]} found]} {
        error "constraint error: QUERY $args: $found"
      }
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "constraint error: QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $sdc]} message]
  foreach query $::strict_queries {
    rename ::$query {}
    rename ::loose_$query ::$query
  }
  if {$failed} {
    puts "ERROR: $sdc: $message"
    exit 1
  }
}

# Fails on any endpoint that no clock constrains. Scan inputs that are not
# stitched yet are left out.
proc require_constrained {report} {
  file mkdir [file dirname $report]
  check_setup -verbose -unconstrained_endpoints > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set block [ord::get_db_block]
  set found {}
  set listing 0
  foreach line $lines {
    set line [string trim $line]
    if {[regexp {unconstrained endpoints} $line]} {
      set listing 1
      continue
    }
    if {!$listing || $line eq ""} continue
    if {[string match Warning* $line]} {
      set listing 0
      continue
    }
    if {[string match */SI $line]} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string range $line 0 end-3]]]
      if {$inst ne "NULL" && [[$inst findITerm SI] getNet] eq "NULL"} continue
    }
    lappend found $line
  }

  # Ports without a delay are no endpoints to check_setup; their paths show
  # up unconstrained instead.
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    foreach path_end [find_timing_paths $side $port -unconstrained -group_path_count 1] {
      if {[$path_end is_unconstrained]} {
        lappend found [get_full_name $port]
      }
    }
  }
  if {[llength $found]} {
    puts "ERROR: [llength $found] unconstrained endpoints: [lrange $found 0 9]"
    exit 1
  }
  puts "constraints: every endpoint is constrained"
}

# --------------------------------------------------------------------------
# Macros and supplies
# --------------------------------------------------------------------------
proc macro_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# Channels of the partition: the gaps between the columns of macros whose
# pins face each other, as {x0 x1 y0 y1} in database units, halos left out.
proc macro_channels {} {
  set boxes {}
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margin [expr {$halo eq "NULL" ? 0 : [$halo xMin]}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] \
      [$box yMin] [$box yMax] [$inst getOrient]]
  }
  set channels {}
  foreach west $boxes {
    lassign $west wx0 wx1 wy0 wy1 orient
    if {$orient ni {MY R180}} continue
    set best ""
    foreach east $boxes {
      lassign $east ex0 ex1 ey0 ey1 east_orient
      if {$east_orient ni {R0 MX} || $ey0 != $wy0 || $ex0 < $wx1} continue
      if {$best eq "" || $ex0 < [lindex $best 0]} {
        set best $east
      }
    }
    if {$best ne ""} {
      lappend channels [list $wx1 [lindex $best 0] $wy0 $wy1]
    }
  }
  return $channels
}

# A cell on a port net that legalization or repair left in a channel off to
# the side of its pin reaches the pin only by a U below the macros, which
# global routing finds late or never. Such cells are moved to the pin's
# column of channels and legalized there. Returns the number found, and
# moves them unless apply is 0.
proc port_cells_to_channels {{apply 1}} {
  set block [ord::get_db_block]
  set channels [macro_channels]
  set moved 0
  foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
    lassign [$term getFirstPinLocation] found pin_x pin_y
    if {!$found} continue
    set home ""
    foreach channel $channels {
      lassign $channel x0 x1
      if {$pin_x >= $x0 && $pin_x <= $x1} {
        set home $channel
      }
    }
    if {$home eq ""} continue
    lassign $home x0 x1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {PLACED}} continue
      set box [$inst getBBox]
      set inside 0
      foreach channel $channels {
        lassign $channel cx0 cx1 cy0 cy1
        if {[$box xMin] < $cx1 && [$box xMax] > $cx0 && [$box yMin] < $cy1 && [$box yMax] > $cy0} {
          set inside [expr {$cx0 == $x0 ? 1 : -1}]
        }
      }
      if {$inside >= 0} continue
      set width [[$inst getMaster] getWidth]
      set x [expr {max($x0, min($pin_x, $x1 - $width))}]
      if {$apply} {
        $inst setLocation $x [$box yMin]
      }
      incr moved
    }
  }
  return $moved
}

# Detailed placement with the cells on port nets kept in their pin's channel
proc legalize_cells {} {
  set moved [port_cells_to_channels]
  detailed_placement
  set round 0
  while {[port_cells_to_channels 0] && [incr round] <= 3} {
    port_cells_to_channels
    detailed_placement
  }
  puts "legalize: $moved port-net cells moved to their pin's channel,\
    [port_cells_to_channels 0] outside it after legalization"
}

# Signal pins of a macro that no track of their layer's preferred direction
# crosses near the pin's middle
proc macro_pins_off_track {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set width [$box getDX]
  set height [$box getDY]
  set orient [$inst getOrient]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] left bottom right top
        switch $orient {
          R0   {set xs [list $left $right]; set ys [list $bottom $top]}
          MX   {set xs [list $left $right]; set ys [list [expr {$height - $top}] [expr {$height - $bottom}]]}
          MY   {set xs [list [expr {$width - $right}] [expr {$width - $left}]]; set ys [list $bottom $top]}
          R180 {set xs [list [expr {$width - $right}] [expr {$width - $left}]]
                set ys [list [expr {$height - $top}] [expr {$height - $bottom}]]}
          default {
            incr off
            continue
          }
        }
        if {[$layer getDirection] eq "HORIZONTAL"} {
          lassign [$grid getGridPatternY 0] origin count step
          lassign $ys low high
          set low [expr {$y0 + $low}]
          set high [expr {$y0 + $high}]
        } else {
          lassign [$grid getGridPatternX 0] origin count step
          lassign $xs low high
          set low [expr {$x0 + $low}]
          set high [expr {$x0 + $high}]
        }
        # The track must pass through the centre of the pin. The macro's
        # pins are squares of one wire width, so a track that only crosses
        # one gives no planar access point (DRT-0419): the router then
        # needs a via on the pin, which the guides of a pin gcell on M4
        # alone do not allow (DRT-0255).
        set centre2 [expr {$low + $high - 2 * $origin}]
        if {$centre2 % (2 * $step) != 0} {
          incr off
        }
      }
    }
  }
  return $off
}

# Every macro inside the die, on the manufacturing grid, on the flow's
# placement grid in x, with a track of its layer through the centre of every
# signal pin, and clear of every other macro. A pin between tracks has no
# access point for the detailed router (DRT-0418), and a pin that a track
# only crosses has no planar one (DRT-0419); either makes the router fail on
# the pin's nets (DRT-0255).
proc require_legal_macros {grid_x grid_y} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set manufacturing [expr {round([$tech getManufacturingGrid])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set step_x [expr {round($grid_x * $dbu)}]
  set step_y [expr {round($grid_y * $dbu)}]
  set errors {}
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend errors "$name is not placed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend errors "$name lies outside the die"
    }
    if {$x % $manufacturing || $y % $manufacturing} {
      lappend errors "$name is off the manufacturing grid"
    }
    if {($x - [$core xMin]) % $step_x} {
      lappend errors "$name at x [expr {$x / double($dbu)}] is off the ${grid_x} um grid"
    }
    set off_track [macro_pins_off_track $inst]
    if {$off_track} {
      lappend errors "$name has $off_track signal pins with no track through their centre"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        lappend errors "$name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $errors]} {
    foreach error $errors {
      puts "ERROR: illegal macro placement: $error"
    }
    exit 1
  }
  puts "macros: [llength [macro_insts]] placed legally"
}

# Every supply pin of every instance on a supply net, and every supply net
# joined to its grid.
proc require_supply_connected {nets} {
  set errors {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend errors "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net -error_file [file join $::build grid_$net.rpt]} message]} {
      lappend errors "$net: $message"
    }
  }
  if {[llength $errors]} {
    foreach error [lrange $errors 0 19] {
      puts "ERROR: unconnected supply: $error"
    }
    puts "ERROR: [llength $errors] unconnected supply pins or nets"
    exit 1
  }
  puts "supplies: every supply pin is connected"
}

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
proc cell_area {} {
  set area 0.0
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

# Worst setup slack (positive when met), TNS and worst hold slack in ps,
# the figures of runs/runs.csv
proc timing_figures {} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  return [list [format %.1f $wns] [format %.1f $tns] [format %.1f $hold]]
}

proc report_stage {build stage} {
  set report $build/reports/$stage.rpt
  file mkdir $build/reports
  lassign [timing_figures] wns tns hold
  set area [cell_area]
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set macro_area 0.0
  foreach inst [macro_insts] {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + [$box getDX] * [$box getDY] / double($dbu * $dbu)}]
  }
  set utilization [expr {100.0 * ($area + $macro_area) / $core_area}]
  set summary [format "%s: wns_ps %s tns_ps %s hold_ps %s area_um2 %.1f utilization %.1f%%" \
    $stage $wns $tns $hold $area $utilization]
  puts $summary

  set handle [open $report w]
  puts $handle $summary
  close $handle
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  sta::redirect_file_append_begin $report
  report_cell_usage
  sta::redirect_file_end
}

# Worst setup paths, one per endpoint: start, end, slack in ps and logic
# depth (cells between the launching and the capturing register or port)
proc report_worst_paths {report count} {
  set handle [open $report w]
  puts $handle [format "%8s %5s  %-60s %s" slack_ps depth startpoint endpoint]
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count \
                      -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
        lappend cells [get_full_name [get_cells -of_objects $pin]]
      }
    }
    set depth [expr {max([llength [lsort -unique $cells]] - 1, 0)}]
    puts $handle [format "%8.1f %5d  %-60s %s" \
      [get_property $path_end slack] $depth \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  close $handle
}
