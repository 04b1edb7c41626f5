# ==========================================================================
# eco_clock.tcl  oban_simd clock leaf repair after the ECO rounds
# ==========================================================================
# Sign-off of the three-round ECO database (runs/oban_simd_route.rst,
# section 15) left two misses on the clock leaves:
# - VSS static drop of 0.576% (at most 0.5%) at clkbuf_leaf_51_clk_regs, a
#   BUFx12f that clocks two SRAMs (25 fF a clock pin) and draws 30.8 uW,
#   5 um from the nearest VSS strap on the 18 nm row rails;
# - 63.5 ps of clock slew at TT (at most 60) at one register, whose leaf
#   the ECO rounds judged at SS against 70 ps.
# This round splits leaf buffers that clock more than one SRAM and judges
# clock slew at TT itself. Sign-off of the present RTL's hand-off (section
# 17) then failed port skew at a port register behind a buffer of its own,
# and static drop at clock buffers at the ends of row segments beside the
# SRAMs, so the round also returns port registers to a split leaf and moves
# such buffers between the straps. It then repairs timing, places and
# routes as the ECO rounds do. ECO_DRY=1 stops after the report of what it
# would change.

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set ::corner_names {ss ff tt}
set ::clock_tree_built 1
set eco_from [env_or ECO_FROM eco_3]
set eco_to   [env_or ECO_TO eco]
set dry_run  [env_or ECO_DRY 0]
open_stage $build $eco_from $macros $func_sdc
set_wire_models $signal_rc $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use
foreach corner $::corner_names {
  read_spef -corner $corner $build/$eco_from.spef
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports

# Sign-off's slew limit is 320 ps; the stage aims 20 ps below it.
set_max_transition 300 [current_design]

set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# A register on a port path: sign-off holds its clock within 5% of the
# period of the mean arrival.
proc port_register {cell_name} {
  set cell [get_cells $cell_name]
  if {[llength [find_timing_paths -from [all_inputs] -to $cell -group_path_count 1]]} {
    return 1
  }
  set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
  if {[llength $clock_pin] &&
      [llength [find_timing_paths -from $clock_pin -to [all_outputs] -group_path_count 1]]} {
    return 1
  }
  return 0
}

# Split a leaf buffer's sinks at the median along their wider spread; a
# copy of the buffer, fed from the same net, takes the upper half, and each
# buffer stands at the middle of its half.
proc split_leaf {inst} {
  set block [ord::get_db_block]
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    return ""
  }
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  set groups [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]]
  set master [$inst getMaster]
  set index 0
  while {[$block findInst [$inst getName]_port_$index] ne "NULL"} {
    incr index
  }
  set copy [new_cell [$master getName] [$inst getName]_port_$index 0 0]
  set leaf [odb::dbNet_create $block [$net getName]_port_$index]
  $leaf setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $leaf
  foreach buffer [list $inst $copy] group $groups {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
      if {$buffer eq $copy} {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $leaf
      }
    }
    $buffer setLocation [expr {round($sum_x / [llength $group] - [$master getWidth] / 2)}] \
      [expr {round($sum_y / [llength $group] - [$master getHeight] / 2)}]
  }
  return $copy
}

proc tt_slew {pin_name} {
  sta::redirect_string_begin
  report_slews -corner tt $pin_name
  set text [sta::redirect_string_end]
  set worst 0.0
  foreach token $text {
    if {[regexp {^([0-9.]+):([0-9.]+)$} $token -> low high]} {
      set worst [expr {max($worst, $low, $high)}]
    }
  }
  return $worst
}

if {!$dry_run} {
  remove_fillers
  global_route -start_incremental
}

# --------------------------------------------------------------------------
# Pins listed by an earlier run
# --------------------------------------------------------------------------
# As in the ECO rounds: the nets of a cell whose pin had no access point in
# an earlier run's detailed route are routed again.
set eco_pins_file $build/${eco_to}_pins.txt
set listed_nets {}
if {[file exists $eco_pins_file]} {
  set handle [open $eco_pins_file]
  foreach pin_name [split [string trim [read $handle]] \n] {
    if {$pin_name eq ""} continue
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: listed pin $pin_name is not in the design"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net in $listed_nets} continue
      set first [lindex [$net getITerms] 0]
      $first disconnect
      $first connect $net
      lappend listed_nets $net
    }
  }
  close $handle
  puts "eco: [llength $listed_nets] nets of listed pins' cells"
}

# --------------------------------------------------------------------------
# Leaf buffers that clock several SRAMs
# --------------------------------------------------------------------------
# Each SRAM gets a leaf buffer of its own, of the old buffer's size, with
# the other sinks that lie nearer to its clock pin than to any other SRAM's.
# Every buffer stands at the middle of its sinks.
set split_leaves 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set srams {}
  set others {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend srams $iterm
    } else {
      lappend others $iterm
    }
  }
  if {[llength $srams] < 2} continue

  set groups [lmap sram $srams { list $sram }]
  foreach sink $others {
    lassign [$sink getAvgXY] found x y
    set best 0
    set best_distance inf
    foreach sram $srams index [lsort -integer [lsearch -all $srams *]] {
      lassign [$sram getAvgXY] found sx sy
      set distance [expr {abs($x - $sx) + abs($y - $sy)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $sink]]
  }

  set master [[$inst getMaster] getName]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set summary {}
  foreach group $groups index [lsort -integer [lsearch -all $groups *]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $group {
      lassign [$sink getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {round($sum_x / [llength $group] - $width / 2)}]
    set y [expr {round($sum_y / [llength $group] - $height / 2)}]
    lappend summary [format "%s+%d at (%.1f, %.1f)" \
      [[[lindex $group 0] getInst] getName] [expr {[llength $group] - 1}] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$dry_run} continue
    if {$index == 0} {
      $inst setLocation $x $y
      continue
    }
    set buffer [new_cell $master [$inst getName]_split_$index $x $y]
    set leaf [odb::dbNet_create $block [$net getName]_split_$index]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    [$buffer findITerm Y] connect $leaf
    foreach sink $group {
      $sink disconnect
      $sink connect $leaf
    }
  }
  puts "eco: [$inst getName] ($master) split: [join $summary {; }]"
  incr split_leaves
}
puts "eco: $split_leaves leaf buffers split"

# --------------------------------------------------------------------------
# Port registers behind a buffer of their own
# --------------------------------------------------------------------------
# The second ECO round gave u_writeq/in_pass[0]_reg a buffer of its own off
# a leaf that spans 60 um, and sign-off read its clock 91.8 ps after the
# mean at SS. Such a register goes back to its leaf, and the leaf is split.
set port_leaves {}
foreach inst [$block getInsts] {
  if {![string match eco*sink_buffer_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] != 1} continue
  set sink [lindex $sinks 0]
  set cell_name [[$sink getInst] getName]
  if {![port_register $cell_name]} continue
  set leaf_net [[$inst findITerm A] getNet]
  set leaf [[$leaf_net getFirstOutput] getInst]
  puts "eco: $cell_name back to [$leaf getName] from [$inst getName]"
  if {$dry_run} continue
  $sink disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  $sink connect $leaf_net
  if {[lsearch -exact $port_leaves $leaf] < 0} {
    lappend port_leaves $leaf
  }
}
foreach leaf $port_leaves {
  set copy [split_leaf $leaf]
  puts "eco: [$leaf getName] split, copy [$copy getName]"
}
puts "eco: [llength $port_leaves] leaf buffers split for port registers"

# --------------------------------------------------------------------------
# Clock slew at TT
# --------------------------------------------------------------------------
# Sign-off allows 60 ps at the register clock pins at TT (SRAM clock pins
# are not judged); the round aims 5 ps below. A sink's leaf buffer is sized
# up while it has a larger size, and a sink still over the bound then gets
# a clock buffer of its own beside it. The slow corner's slew bounds the
# typical one, so only sinks over the bound at SS are read at TT.
set tt_slew_limit 55.0
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set slow_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin slew_max] <= $tt_slew_limit} continue
  set slew [tt_slew [get_full_name $pin]]
  if {$slew > $tt_slew_limit} {
    lappend slow_sinks [list $pin $slew]
  }
}
puts "eco: [llength $slow_sinks] clock sinks over $tt_slew_limit ps at TT"

set resized_leaves 0
set sink_buffers 0
foreach entry [lsort -real -decreasing -index 1 $slow_sinks] {
  lassign $entry pin slew
  set name [get_full_name $pin]
  set now [tt_slew $name]
  if {$now <= $tt_slew_limit} {
    puts [format "eco: %s %.1f ps, now %.1f ps" $name $slew $now]
    continue
  }
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  set first $master
  while {$now > $tt_slew_limit} {
    set size [lsearch -exact $clock_sizes $master]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} break
    set master [lindex $clock_sizes [expr {$size + 1}]]
    if {!$dry_run} {
      replace_cell $cell $master
      set now [tt_slew $name]
    }
  }
  if {$master ne $first} {
    incr resized_leaves
    puts [format "eco: %s %.1f ps, %s %s to %s, %.1f ps" $name $slew \
      [get_full_name $cell] $first $master $now]
  }
  if {$now <= $tt_slew_limit && !$dry_run} continue

  # A port register splits its leaf instead.
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
  if {[port_register $cell_name]} {
    set leaf [[[[$inst findITerm [get_property $pin lib_pin_name]] getNet] getFirstOutput] getInst]
    puts [format "eco: %s %.1f ps, port register, %s split" $name $now [$leaf getName]]
    if {!$dry_run && [lsearch -exact $port_leaves $leaf] < 0} {
      split_leaf $leaf
      lappend port_leaves $leaf
    }
    continue
  }
  puts [format "eco: %s %.1f ps, own clock buffer" $name $now]
  incr sink_buffers
  if {$dry_run} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$inst getLocation] x y
  # An earlier clock round's buffers hold the first names.
  set index $sink_buffers
  while {[$block findInst eco_clock_sink_buffer_$index] ne "NULL"} {
    incr index
  }
  set buffer [new_cell BUFx4_ASAP7_75t_L eco_clock_sink_buffer_$index $x $y]
  set leaf [odb::dbNet_create $block eco_clock_sink_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm Y] connect $leaf
  $iterm connect $leaf
}
puts "eco: $resized_leaves leaf buffers sized up, $sink_buffers sinks with a clock buffer of their own"

# --------------------------------------------------------------------------
# Clock drivers at the ends of row segments
# --------------------------------------------------------------------------
# A row segment beside an SRAM's halo is fed only from the straps that cross
# it, so a cell at its end hangs on up to 10 um of 18 nm rail. Sign-off read
# 0.633% of static drop (at most 0.5%) at the SRAMs' clock buffers there,
# and 0.494% at a clock delay buffer. A cell that drives a clock net and
# has the nearest strap of either supply on one side only, more than 4.5 um
# away, moves to the middle of the nearest pair of VDD and VSS straps in its
# segment.
proc strap_centres {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::pin_layer} continue
      if {[$wire getDY] < [$wire getDX] * 10} continue
      lappend found [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }
  return [lsort -integer -unique $found]
}

set strap_reach [expr {round(4.5 * $dbu)}]
set strap_margin [expr {round(0.3 * $dbu)}]
set straps [dict create VDD [strap_centres VDD] VSS [strap_centres VSS]]
if {![llength [dict get $straps VDD]] || ![llength [dict get $straps VSS]]} {
  error "eco: no $pin_layer straps found"
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set moved_drivers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set clock_driver 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_driver 1
    }
  }
  if {!$clock_driver} continue
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {![dict exists $row_spans [$box yMin]]} continue
  set segment ""
  foreach span [dict get $row_spans [$box yMin]] {
    if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
      set segment $span
    }
  }
  if {$segment eq ""} continue
  lassign $segment low high
  set inside [dict create]
  set far {}
  foreach net {VDD VSS} {
    set left {}
    set right {}
    foreach strap [dict get $straps $net] {
      if {$strap < $low + $strap_margin || $strap > $high - $strap_margin} continue
      dict lappend inside $net $strap
      if {$strap <= $centre} {
        lappend left $strap
      } else {
        lappend right $strap
      }
    }
    if {[llength $left] && [llength $right]} continue
    set distance [expr {min([llength $left] ? $centre - [lindex $left end] : 1e12,
                            [llength $right] ? [lindex $right 0] - $centre : 1e12)}]
    if {$distance > $strap_reach} {
      lappend far [format "%s %.1f um" $net [expr {$distance / double($dbu)}]]
    }
  }
  if {![llength $far]} continue
  set best ""
  if {[dict exists $inside VDD] && [dict exists $inside VSS]} {
    foreach vdd [dict get $inside VDD] {
      foreach vss [dict get $inside VSS] {
        if {abs($vdd - $vss) > $strap_reach * 2} continue
        set middle [expr {($vdd + $vss) / 2}]
        if {$best eq "" || abs($middle - $centre) < abs($best - $centre)} {
          set best $middle
        }
      }
    }
  }
  if {$best eq ""} {
    puts "eco: [$inst getName] [join $far {, }] from a strap, no strap pair in its segment"
    continue
  }
  set x [expr {$best - [$box getDX] / 2}]
  puts [format "eco: %s %s from a strap, moved %.1f um to x %.3f" [$inst getName] \
    [join $far {, }] [expr {($best - $centre) / double($dbu)}] [expr {$x / double($dbu)}]]
  incr moved_drivers
  if {$dry_run} continue
  $inst setLocation $x [$box yMin]
}
puts "eco: $moved_drivers clock drivers moved between the straps"

if {$dry_run} {
  report_stage $build ${eco_to}_dry
  exit
}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# As in the ECO rounds: functional hold with the flow's margin, shift-mode
# hold from scan_en with none, then setup.
repair_design
set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells]} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0 -setup_margin $setup_margin -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
if {[llength $delay_cells]} {
  set_dont_use $delay_cells
}
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# --------------------------------------------------------------------------
# Placement and routing of what changed
# --------------------------------------------------------------------------
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] &&
      [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
check_placement -verbose
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend changed $inst
  }
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}

set rerouted 0
foreach net [concat [lmap inst $changed { lmap iterm [$inst getITerms] { $iterm getNet } }] $listed_nets] {
  foreach one $net {
    if {$one eq "NULL" || [$one isSpecial]} continue
    set wire [$one getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
puts "eco: [llength $changed] new or changed cells, $rerouted nets to route again"
# The incremental route stops on any overflow that its rerouted nets leave
# (GRT-0116), with no passes of its own to remove it. After the fourth
# round of the BUFx8 build, 108 hold buffers beside the SRAM data pins left
# an overflow of one track in one M2 gcell, and the round stopped. The
# detailed route that follows resolves such a gcell, and its violations
# decide the round, so the incremental route goes on past it.
global_route -end_incremental -allow_congestion

set fill_masters {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

save_stage $build ${eco_to}_placed

# A round that changed nothing keeps its routing: the router would spend a
# full pass of about eight minutes to find no work.
# A route that leaves violations is no ECO database. It is kept as
# ${eco_to}_open.odb and .def, to be looked at and streamed for the spacing
# check, and the stage fails.
if {[llength $changed] || $rerouted} {
  detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -verbose 1
  set violations [detailed_route_num_drvs]
  puts "detailed route: $violations violations"
  if {$violations > 0} {
    write_db $build/${eco_to}_open.odb
    write_def $build/${eco_to}_open.def
    error "the detailed route left $violations violations; its database is $build/${eco_to}_open.odb"
  }
} else {
  puts "eco: no cell or net changed, detailed routing skipped"
  close [open $build/reports/${eco_to}_drc.rpt w]
}

# extract_parasitics drops the router's patches, so the database and the
# DEF are written first.
save_stage $build $eco_to
write_def $build/$eco_to.def
write_verilog $build/$eco_to.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$eco_to.spef
report_stage $build $eco_to
