# ==========================================================================
# check_floorplan.tcl  Floorplan and scan targets of either level
# ==========================================================================

# --------------------------------------------------------------------------
# Targets and tolerances
# --------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core. It must be within
# 1.5 points of 53% at the floorplan, and repair and the clock tree may add
# up to 10 points once placed. Chain lengths may differ by 2% of their mean,
# or by one flop in short chains.
set target(utilization)     0.53
set target(util_tolerance)  0.015
set target(util_growth)     0.10
set target(channel_max)     12.0
set target(scan_chains)     16
set target(scan_balance)    0.02
set target(simd_layers)     {M1 M5}
set target(cu_layers)       {M1 M7}
set target(simd_pin_layer)  M5
set target(vrf_per_slice)   4
set target(slices)          4
# The middle of the port edge lies over the middle pair of macros, so the
# clock pin stands at the nearest channel end, 18 um from it.
set target(clock_window)    20.0
set target(control_window)  0.15

set failures 0
set checked  {}

proc report {name ok message} {
  puts [format "  %-6s %-14s %s" [expr {$ok ? "ok" : "FAIL"}] $name $message]
  if {!$ok} {
    incr ::failures
  }
  dict set ::checked $name 1
}

proc stop {message} {
  puts "CHECK_FLOORPLAN FAIL: $message"
  exit 1
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc layer_index {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL"} {
    error "layer $name is not in the technology"
  }
  return [$layer getRoutingLevel]
}

proc require {names} {
  foreach name $names {
    if {![info exists ::$name]} {
      error "setting $name is missing from $::setup_file"
    }
  }
}

proc insts_of_master {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      lappend found $inst
    }
  }
  return $found
}

proc is_scan_flop {master} {
  return [expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}]
}

proc is_flop {master} {
  return [regexp {^(DFF|SDF)} [$master getName]]
}

# Buffers, inverters, delay cells and lockup latches pass a chain on.
proc pass_through_output {inst} {
  if {![regexp {^(BUF|INV|HB[0-9]|CKINV|DLL|DHL)} [[$inst getMaster] getName]]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------
set level      [expr {[info exists env(CHECK_LEVEL)] ? $env(CHECK_LEVEL) : ""}]
set db_file    [expr {[info exists env(CHECK_DB)] ? $env(CHECK_DB) : ""}]
set setup_file [expr {[info exists env(CHECK_SETUP)] ? $env(CHECK_SETUP) : "flow/$level/setup.tcl"}]

if {$level ni {oban_simd oban_cu}} {
  stop "CHECK_LEVEL must be oban_simd or oban_cu, not '$level'"
}
if {$db_file eq "" || ![file isfile $db_file]} {
  stop "database '$db_file' is missing"
}
if {![file isfile $setup_file]} {
  stop "settings file '$setup_file' is missing"
}

if {[catch {source $setup_file} message]} {
  stop "settings file $setup_file: $message"
}
if {[info exists env(CHECK_OVERRIDE)] && $env(CHECK_OVERRIDE) ne ""} {
  if {[catch {source $env(CHECK_OVERRIDE)} message]} {
    stop "override $env(CHECK_OVERRIDE): $message"
  }
}
if {[catch {read_db $db_file} message]} {
  stop "database $db_file: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  stop "$db_file holds no block named $level"
}
set die  [$block getDieArea]
set core [$block getCoreArea]

# The stage is floorplan while any cell is unplaced, global while cells are
# off the site grid, and legal once all of them are on it.
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set unplaced 0
set off_grid 0
set std_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  incr std_cells
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    incr off_grid
  }
}
if {$unplaced || $std_cells == 0} {
  set stage floorplan
} elseif {$off_grid} {
  set stage global
} else {
  set stage legal
}
puts "check_floorplan: $level, $db_file ($stage, $std_cells cells, $unplaced unplaced, $off_grid off the site grid)"

# --------------------------------------------------------------------------
# Utilization (partition)
# --------------------------------------------------------------------------
proc check_utilization {} {
  global target block core stage
  require utilization
  set ok [expr {abs($::utilization - $target(utilization)) < 1e-6}]
  report utilization $ok [format "setting %.3f, target %.3f" $::utilization $target(utilization)]

  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set measured [expr {$area / $core_area}]
  if {$stage eq "floorplan"} {
    set low  [expr {$target(utilization) - $target(util_tolerance)}]
    set high [expr {$target(utilization) + $target(util_tolerance)}]
  } else {
    set low  [expr {$target(utilization) - $target(util_tolerance)}]
    set high [expr {$target(utilization) + $target(util_growth)}]
  }
  set ok [expr {$measured >= $low && $measured <= $high}]
  report utilization $ok [format "measured %.1f%% (%.0f of %.0f um2), allowed %.1f%% to %.1f%% at the %s" \
    [expr {100 * $measured}] $area $core_area [expr {100 * $low}] [expr {100 * $high}] $stage]
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------
# Every macro needs a halo of at least its setting on each side, no row may
# run under it, and once placed no cell may sit in it.
proc check_keepouts {macro_halos} {
  global block stage
  set before $::failures
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    incr macros
    set name [$inst getName]
    if {![dict exists $macro_halos [$master getName]]} {
      report keepouts 0 "$name: no halo setting for [$master getName]"
      continue
    }
    lassign [dict get $macro_halos [$master getName]] need_x need_y
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      report keepouts 0 "$name has no halo"
      continue
    }
    set sides [lmap value [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] {um $value}]
    lassign $sides left bottom right top
    if {min($left, $right) < $need_x - 1e-6 || min($bottom, $top) < $need_y - 1e-6} {
      report keepouts 0 [format "%s halo %s um, below %.2f x %.2f um" $name $sides $need_x $need_y]
      continue
    }

    set box [$inst getBBox]
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box xMax] > [$box xMin] && [$row_box xMin] < [$box xMax] &&
          [$row_box yMax] > [$box yMin] && [$row_box yMin] < [$box yMax]} {
        report keepouts 0 "row [$row getName] runs under $name"
        break
      }
    }
  }
  if {$macros == 0} {
    report keepouts 0 "no macros found"
    return
  }

  if {$stage eq "global"} {
    puts "  note   keepouts       cells in halos are not judged before legalisation"
  }
  if {$stage eq "legal"} {
    set zones {}
    foreach macro [$block getInsts] {
      if {![[$macro getMaster] isBlock]} continue
      set halo [$macro getTransformedHalo]
      set box [$macro getBBox]
      lappend zones [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    set intruders 0
    set names {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} continue
      set cell [$inst getBBox]
      set x0 [$cell xMin]
      set y0 [$cell yMin]
      set x1 [$cell xMax]
      set y1 [$cell yMax]
      foreach zone $zones {
        lassign $zone zx0 zy0 zx1 zy1
        if {$x1 > $zx0 && $x0 < $zx1 && $y1 > $zy0 && $y0 < $zy1} {
          incr intruders
          if {[llength $names] < 4} {
            lappend names "[$inst getName] ([[$inst getMaster] getName])"
          }
          break
        }
      }
    }
    report keepouts [expr {$intruders == 0}] \
      "$intruders cells inside macro halos[expr {$intruders ? ": $names" : ""}]"
  }
  if {$::failures == $before} {
    report keepouts 1 "$macros macros with halos and no rows beneath"
  }
}

# --------------------------------------------------------------------------
# Pin sides
# --------------------------------------------------------------------------
proc bterm_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc signal_bterms {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend found $bterm
  }
  return $found
}

# Partition: every port on the north edge on M5, each sliced bus above its
# own slice, the clock at the middle and the rest of the control near it.
proc check_simd_pins {} {
  global target die core
  require {pin_layer sliced_buses}
  report pin_sides [expr {$::pin_layer eq $target(simd_pin_layer)}] \
    "pin layer setting $::pin_layer, target $target(simd_pin_layer)"

  set width  [expr {[$core xMax] - [$core xMin]}]
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set slice_width [expr {$width / double($target(slices))}]
  set wrong {}
  set count 0
  foreach bterm [signal_bterms] {
    incr count
    set name [$bterm getName]
    set boxes [bterm_boxes $bterm]
    if {![llength $boxes]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] != [$die yMax] || $layer ne $target(simd_pin_layer)} {
        lappend wrong "$name on $layer at y [um [$box yMax]]"
        break
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit] && $bus in $::sliced_buses} {
        set per_slice [expr {$bus eq "so_mask" ? 2 : 64}]
        set slice [expr {$bit / $per_slice}]
        set low  [expr {[$core xMin] + $slice * $slice_width}]
        set high [expr {$low + $slice_width}]
        if {$x < $low || $x > $high} {
          lappend wrong [format "%s at x %.2f, outside slice %d" $name [um $x] $slice]
        }
      } elseif {$name eq "clk"} {
        if {abs($x - $middle) > $target(clock_window) / [um 1]} {
          lappend wrong [format "clk at x %.2f, middle %.2f" [um $x] [um $middle]]
        }
      } elseif {abs($x - $middle) > $target(control_window) * $width} {
        lappend wrong [format "%s at x %.2f, away from the middle" $name [um $x]]
      }
    }
  }
  report pin_sides [expr {![llength $wrong]}] \
    "$count ports, [llength $wrong] off their place[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"
}

# Edge of a master pin, in the master's frame and then as placed
proc mterm_sides {inst mterm} {
  set master [$inst getMaster]
  set width  [$master getWidth]
  set height [$master getHeight]
  set placed [dict create \
    R0   {north north south south west west east east} \
    MX   {north south south north west west east east} \
    MY   {north north south south west east east west} \
    R180 {north south south north west east east west}]
  set orient [$inst getOrient]
  if {![dict exists $placed $orient]} {
    return [list [list $orient unknown]]
  }
  set sides {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {[$box yMax] == $height} {
        set edge north
      } elseif {[$box yMin] == 0} {
        set edge south
      } elseif {[$box xMin] == 0} {
        set edge west
      } elseif {[$box xMax] == $width} {
        set edge east
      } else {
        lappend sides [list inside $layer]
        continue
      }
      set map [dict get $placed $orient]
      lappend sides [list [dict get $map $edge] $layer]
    }
  }
  return $sides
}

# Top: partition ports on the edge that faces the middle channel, on M5;
# west ports on the west die edge, east ports on the east die edge.
proc check_cu_pins {} {
  global block die target
  require {partition east_ports}
  set middle [middle_channel_y]
  set wrong {}
  set count 0
  foreach inst [insts_of_master $::partition] {
    set box [$inst getBBox]
    set facing [expr {[$box yMin] >= $middle ? "south" : "north"}]
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      incr count
      foreach side [mterm_sides $inst $mterm] {
        lassign $side edge layer
        if {$edge ne $facing || $layer ne $target(simd_pin_layer)} {
          lappend wrong "[$inst getName]/[$mterm getName] on $edge $layer, not $facing $target(simd_pin_layer)"
          break
        }
      }
    }
  }
  report pin_sides [expr {![llength $wrong]}] \
    "$count partition pins, [llength $wrong] off the port edge[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"

  set wrong {}
  set count 0
  foreach bterm [signal_bterms] {
    incr count
    set name [$bterm getName]
    set east 0
    foreach pattern $::east_ports {
      if {[string match $pattern $name]} {
        set east 1
      }
    }
    set boxes [bterm_boxes $bterm]
    if {![llength $boxes]} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach box $boxes {
      if {$east && [$box xMax] != [$die xMax]} {
        lappend wrong "$name not on the east edge"
        break
      }
      if {!$east && [$box xMin] != [$die xMin]} {
        lappend wrong "$name not on the west edge"
        break
      }
    }
  }
  set ok [expr {![llength $wrong]}]
  foreach pattern {st_valid st_data* st_mask* st_ready} {
    if {[lsearch -glob $::east_ports $pattern] < 0} {
      set ok 0
      lappend wrong "east port setting lacks $pattern"
    }
  }
  report pin_sides $ok \
    "$count top ports, [llength $wrong] on the wrong edge[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# --------------------------------------------------------------------------
# Macro orientation
# --------------------------------------------------------------------------
# Partition: slice k holds macro k of every bank, in two columns, pins
# facing east (MY, R180) to the west and pins facing west (R0, MX) to the
# east, with the pin edges facing the channel between.
proc check_simd_macros {} {
  global target core
  require vrf_macro
  set macros [insts_of_master $::vrf_macro]
  set expected [expr {$target(slices) * $target(vrf_per_slice)}]
  if {[llength $macros] != $expected} {
    report orientation 0 "[llength $macros] $::vrf_macro macros, expected $expected"
    return
  }
  set slice_width [expr {([$core xMax] - [$core xMin]) / double($target(slices))}]
  set wrong {}
  set gaps {}
  for {set k 0} {$k < $target(slices)} {incr k} {
    set columns [dict create MY {} R0 {}]
    foreach inst $macros {
      set name [$inst getName]
      if {![regexp {bank(\d+).*ram(\d+)} $name -> bank slice]} {
        lappend wrong "$name does not name its bank and slice"
        continue
      }
      if {$slice != $k} continue
      set box [$inst getBBox]
      set centre [expr {([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]}]
      if {int($centre / $slice_width) != $k} {
        lappend wrong "$name lies outside slice $k"
      }
      set orient [$inst getOrient]
      if {$orient in {MY R180}} {
        dict lappend columns MY $inst
      } elseif {$orient in {R0 MX}} {
        dict lappend columns R0 $inst
      } else {
        lappend wrong "$name is $orient"
      }
    }
    set west [dict get $columns MY]
    set east [dict get $columns R0]
    if {[llength $west] != [llength $east] || [llength $west] + [llength $east] != $target(vrf_per_slice)} {
      lappend wrong "slice $k has [llength $west] MY and [llength $east] R0 macros"
      continue
    }
    set west_edge [tcl::mathfunc::max {*}[lmap inst $west {[$inst getBBox] xMax}]]
    set east_edge [tcl::mathfunc::min {*}[lmap inst $east {[$inst getBBox] xMin}]]
    if {$west_edge >= $east_edge} {
      lappend wrong "slice $k: the MY column is not west of the R0 column"
    } else {
      lappend gaps [format %.2f [um [expr {$east_edge - $west_edge}]]]
    }
  }
  report orientation [expr {![llength $wrong]}] \
    "[llength $macros] macros, pin channels $gaps um[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# Top: partitions in one column from north to south in the order of the
# column setting, each with its orientation; SRF macros with west pins.
proc check_cu_macros {} {
  global block
  require {column partition srf_master}
  set wrong {}
  set previous ""
  foreach {name value} $::column {
    if {$name eq "channel"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $::partition} {
      lappend wrong "partition $name missing"
      continue
    }
    if {[$inst getOrient] ne $value} {
      lappend wrong "$name is [$inst getOrient], not $value"
    }
    if {$previous ne "" && [[$inst getBBox] yMax] > [[$previous getBBox] yMin]} {
      lappend wrong "$name is not south of [$previous getName]"
    }
    if {$previous ne "" && [[$inst getBBox] xMin] != [[$previous getBBox] xMin]} {
      lappend wrong "$name is not in the column of [$previous getName]"
    }
    set previous $inst
  }
  foreach {name value} {u_simd0 MX u_simd1 MX u_simd2 R0 u_simd3 R0} {
    if {[lsearch -exact $::column $name] < 0 ||
        [lindex $::column [expr {[lsearch -exact $::column $name] + 1}]] ne $value} {
      lappend wrong "column setting gives $name no $value"
    }
  }
  set srfs [insts_of_master $::srf_master]
  if {[llength $srfs] != 4} {
    lappend wrong "[llength $srfs] $::srf_master macros, expected 4"
  }
  foreach inst $srfs {
    if {[$inst getOrient] ni {R0 MX}} {
      lappend wrong "[$inst getName] is [$inst getOrient], pins away from the west channel"
    }
  }
  set placed {}
  foreach inst [insts_of_master $::partition] {
    lappend placed "[$inst getName] [$inst getOrient]"
  }
  report orientation [expr {![llength $wrong]}] \
    "[join [lsort $placed] {, }], [llength $srfs] SRF macros[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# --------------------------------------------------------------------------
# Scan chains
# --------------------------------------------------------------------------
# Follow a chain net by net through buffers to the next scan input. At the
# top, a partition is passed from its scan_in[i] to its scan_out[i].
proc next_links {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend found [list partition $inst $index]
      } elseif {![$master isBlock] && [is_scan_flop $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } else {
        set out [pass_through_output $inst]
        if {$out ne ""} {
          lappend queue $out
        }
      }
    }
  }
  return $found
}

proc flop_output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc trace_chain {index} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list error "scan_in\[$index\] missing or unconnected"]
  }
  set nets [list [$bterm getNet]]
  set flops {}
  set partitions {}
  for {set step 0} {$step < 1000000} {incr step} {
    set links {}
    foreach net $nets {
      foreach link [next_links $net] {
        if {[lindex $link 0] eq "flop" && [lindex $link 1] in $flops} continue
        lappend links $link
      }
    }
    if {[llength $links] != 1} {
      return [list error "chain $index forks or stops after [llength $flops] flops ([llength $links] successors)"]
    }
    set link [lindex $links 0]
    switch [lindex $link 0] {
      port {
        if {[lindex $link 1] ne "scan_out\[$index\]"} {
          return [list error "chain $index ends at [lindex $link 1]"]
        }
        return [list ok $flops $partitions]
      }
      flop {
        lappend flops [lindex $link 1]
        set nets [flop_output_nets [lindex $link 1]]
      }
      partition {
        lassign $link kind inst pin_index
        if {$pin_index != $index} {
          return [list error "chain $index enters [$inst getName] at scan_in\[$pin_index\]"]
        }
        lappend partitions [$inst getName]
        set iterm [$inst findITerm "scan_out\[$index\]"]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
          return [list error "[$inst getName]/scan_out\[$index\] unconnected"]
        }
        set nets [list [$iterm getNet]]
      }
    }
  }
  return [list error "chain $index does not end"]
}

proc check_scan {} {
  global target block level
  if {$level eq "oban_simd"} {
    require scan_chains
    report scan_chains [expr {$::scan_chains == $target(scan_chains)}] \
      "chain setting $::scan_chains, target $target(scan_chains)"
  }
  set scan_flops {}
  set plain_flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![is_flop $master]} continue
    if {[is_scan_flop $master]} {
      dict set scan_flops [$inst getName] 1
    } else {
      incr plain_flops
    }
  }
  set partitions [expr {$level eq "oban_cu" ? [llength [insts_of_master $::partition]] : 0}]

  set lengths {}
  set on_chain {}
  set wrong {}
  for {set index 0} {$index < $target(scan_chains)} {incr index} {
    set result [trace_chain $index]
    if {[lindex $result 0] ne "ok"} {
      lappend wrong [lindex $result 1]
      continue
    }
    lassign $result status flops passed
    lappend lengths [llength $flops]
    foreach inst $flops {
      dict set on_chain [$inst getName] 1
    }
    if {[llength [lsort -unique $passed]] != $partitions || [llength $passed] != $partitions} {
      lappend wrong "chain $index passes [llength $passed] partitions, expected $partitions"
    }
  }
  set missing [expr {[dict size $scan_flops] - [dict size $on_chain]}]
  if {$plain_flops} {
    lappend wrong "$plain_flops flops without scan"
  }
  if {$missing} {
    lappend wrong "$missing scan flops on no chain"
  }
  if {[dict size $scan_flops] == 0 && $level eq "oban_simd"} {
    lappend wrong "no scan flops"
  }
  set balance ""
  if {[llength $lengths]} {
    set longest  [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
    set allowed [expr {max(1, int($target(scan_balance) * $mean))}]
    if {$longest - $shortest > $allowed} {
      lappend wrong "lengths $shortest to $longest differ by more than $allowed"
    }
    set balance "lengths $shortest to $longest (allowed spread $allowed)"
  }
  report scan_chains [expr {![llength $wrong]}] \
    "[llength $lengths] of $target(scan_chains) chains traced, [dict size $scan_flops] scan flops, $balance[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# --------------------------------------------------------------------------
# Routing layers
# --------------------------------------------------------------------------
proc check_layers {limits} {
  global block
  require {min_layer max_layer}
  lassign $limits lowest highest
  set low  [layer_index $lowest]
  set high [layer_index $highest]
  set ok [expr {[layer_index $::min_layer] >= $low && [layer_index $::max_layer] <= $high}]
  report layers $ok "signal layer settings $::min_layer to $::max_layer, allowed $lowest to $highest"

  set recorded [$block getMaxRoutingLayer]
  if {$recorded > 0} {
    report layers [expr {$recorded <= $high}] "database routing limit: level $recorded, allowed $high"
  }

  set wrong {}
  foreach bterm [signal_bterms] {
    foreach box [bterm_boxes $bterm] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > $high || $level < $low} {
        lappend wrong "port [$bterm getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    foreach shape [odb::getWireShapes $wire] {
      set layer [$shape getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      if {[$layer getRoutingLevel] > $high} {
        lappend wrong "net [$net getName] on [$layer getName]"
        break
      }
    }
  }
  report layers [expr {![llength $wrong]}] \
    "$wired routed signal nets, [llength $wrong] above $highest or on a wrong pin layer[expr {[llength $wrong] ? ": [lrange $wrong 0 3]" : ""}]"
}

# --------------------------------------------------------------------------
# Channels (top)
# --------------------------------------------------------------------------
proc partition_boxes {} {
  set boxes [lmap inst [insts_of_master $::partition] {$inst getBBox}]
  return [lsort -command {apply {{a b} {expr {[$b yMin] - [$a yMin]}}}} $boxes]
}

proc middle_channel_y {} {
  set boxes [partition_boxes]
  set half [expr {[llength $boxes] / 2}]
  return [expr {([[lindex $boxes [expr {$half - 1}]] yMin] + [[lindex $boxes $half] yMax]) / 2.0}]
}

proc check_channels {} {
  global target die
  require {channel_west channel_east channel_middle channel_pair channel_edge}
  set settings {}
  foreach name {channel_west channel_east channel_middle channel_pair channel_edge} {
    if {[set ::$name] > $target(channel_max)} {
      lappend settings "$name [set ::$name]"
    }
  }
  report channels [expr {![llength $settings]}] "settings within $target(channel_max) um[expr {[llength $settings] ? ": $settings" : ""}]"

  set boxes [partition_boxes]
  if {[llength $boxes] != 4} {
    report channels 0 "[llength $boxes] partitions, expected 4"
    return
  }
  set widths {}
  lappend widths north [um [expr {[$die yMax] - [[lindex $boxes 0] yMax]}]]
  for {set i 1} {$i < [llength $boxes]} {incr i} {
    lappend widths "gap$i" [um [expr {[[lindex $boxes [expr {$i - 1}]] yMin] - [[lindex $boxes $i] yMax]}]]
  }
  lappend widths south [um [expr {[[lindex $boxes end] yMin] - [$die yMin]}]]
  lappend widths west  [um [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] - [$die xMin]}]]
  lappend widths east  [um [expr {[$die xMax] - [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]}]]
  set wrong {}
  dict for {name width} $widths {
    if {$width > $target(channel_max) + 1e-6 || $width < 0} {
      lappend wrong "$name $width um"
    }
  }
  report channels [expr {![llength $wrong]}] \
    "[join [lmap {name width} $widths {format "%s %.2f" $name $width}] {, }] um[expr {[llength $wrong] ? ": wider than $target(channel_max) um: $wrong" : ""}]"
}

# --------------------------------------------------------------------------
# Run
# --------------------------------------------------------------------------
if {$level eq "oban_simd"} {
  set steps {
    check_utilization
    {check_keepouts [dict create $::vrf_macro $::macro_halo]}
    check_simd_pins
    check_simd_macros
    check_scan
    {check_layers $target(simd_layers)}
  }
} else {
  set steps {
    {check_keepouts [dict create $::partition [lrange $::partition_halo 0 1] $::srf_master [lrange $::srf_halo 0 1]]}
    check_cu_pins
    check_cu_macros
    check_scan
    {check_layers $target(cu_layers)}
    check_channels
  }
}
foreach step $steps {
  if {[catch {eval $step} message]} {
    report [string map {check_ ""} [lindex $step 0]] 0 "could not run: $message"
  }
}

if {$failures} {
  puts "CHECK_FLOORPLAN FAIL: $level, $failures failed"
  exit 1
}
puts "CHECK_FLOORPLAN PASS: $level, [dict size $checked] targets"
exit 0
