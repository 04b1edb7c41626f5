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
# clock slew at TT itself. It then repairs timing, places and routes as the
# ECO rounds do. ECO_DRY=1 stops after the report of what it would change.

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

  set cell_name [get_full_name [get_cells -of_objects $pin]]
  puts [format "eco: %s %.1f ps, own clock buffer" $name $now]
  incr sink_buffers
  if {$dry_run} continue
  set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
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
global_route -end_incremental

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
detailed_route -output_drc $build/reports/${eco_to}_drc.rpt -verbose 1

# extract_parasitics drops the router's patches, so the database and the
# DEF are written first.
save_stage $build $eco_to
write_def $build/$eco_to.def
write_verilog $build/$eco_to.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$eco_to.spef
report_stage $build $eco_to
