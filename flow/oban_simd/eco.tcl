# ==========================================================================
# eco.tcl  oban_simd ECO on the routed database
# ==========================================================================
# The first sign-off run of the routed partition (runs/oban_simd_route.rst,
# section 9) left these misses, which this stage mends on the routed
# database:
# - ports that meet logic with no buffer: the scan inputs and scan_en,
#   which the placement's port buffering skipped under case analysis;
# - clock slew at the lockup latches, which stood beside the flop after a
#   chain's crossing, far from the leaf nets of the branch that clocks
#   them, and at the sinks of a few crowded leaf nets;
# - slew over the limit on a few data pins;
# - hold in the shift mode from scan_en to scan-enable pins that the port
#   drives almost directly.
# Cells that the stage does not change keep their place, and only the nets
# of new, resized or moved cells are routed again.
#
# The stage runs in three rounds: final.odb to eco_1.odb, eco_1.odb to
# eco_2.odb and eco_2.odb to eco_3.odb, each reading the extracted
# parasitics of the one before. A round's timing sees no wire on the nets it
# changes, so the next repairs what their routes added. Each edit is skipped
# where it is already made, so a later round changes only what still misses.
# The clock rounds of eco_clock.tcl follow and write eco.odb, the
# partition's hand-off.
#
# Detailed routing can stop on a pin with no access point (DRT-1231). The
# make rule then adds the pin to the round's pin list and runs the round
# again, which routes every net of the listed pins' cells again with the
# changed ones.

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set ::clock_tree_built 1
set eco_from [env_or ECO_FROM final]
set eco_to   [env_or ECO_TO eco]
open_stage $build $eco_from $macros $func_sdc
set_wire_models $signal_rc $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use
foreach corner $corner_names {
  read_spef -corner $corner $build/$eco_from.spef
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports

# Sign-off's slew limit is 320 ps; the stage aims 20 ps below it.
set_max_transition 300 [current_design]

set eco_buffer  BUFx4_ASAP7_75t_R
set clock_buffer BUFx4_ASAP7_75t_L
# Each cell's master and place before the stage, to find what it changed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Pins listed by an earlier run
# --------------------------------------------------------------------------
# Pins that had no access point in an earlier run's detailed route. Every
# net of their cells is taken off and put back on one of its pins, so that
# the global router routes it again, and its wires are destroyed below.
set eco_pins_file $build/${eco_to}_pins.txt
set listed_nets {}
if {[file exists $eco_pins_file]} {
  set handle [open $eco_pins_file]
  foreach pin_name [split [string trim [read $handle]] \n] {
    if {$pin_name eq ""} continue
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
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
# Port buffers
# --------------------------------------------------------------------------
# Every input but the clock drives one buffer or delay cell, and every
# output is driven by one; placement's port buffering skipped the scan
# inputs, scan_en and test_mode.
proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  # An input that no cell reads (listed under [[allow]]) stays unbuffered.
  if {[llength $loads] == 0} continue
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], 0), [[$block getDieArea] xMax] - 1000)}]
  set y [expr {min(max([$box yMin] - 2000, 0), [[$block getDieArea] yMax] - 2000)}]
  set buffer [new_buffer $eco_buffer eco_port_buffer_$port_buffers $x $y]
  set inner [odb::dbNet_create $block eco_port_net_$port_buffers]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  puts "eco: port [$bterm getName] buffered ([llength $loads] loads)"
  incr port_buffers
}

# An output that logic drives, or that shares its net with logic inside, gets
# a buffer of its own: scan stitching ended chain 15 on so_valid_reg, whose
# output also feeds an inverter.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] == 1} {
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {[regexp {^(BUF|HB)} [$master getName]]} continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max([$box xMin], 0), [[$block getDieArea] xMax] - 1000)}]
  set y [expr {min(max([$box yMin] - 2000, 0), [[$block getDieArea] yMax] - 2000)}]
  set buffer [new_buffer $eco_buffer eco_port_buffer_$port_buffers $x $y]
  set outer [odb::dbNet_create $block eco_port_net_$port_buffers]
  $bterm disconnect
  $bterm connect $outer
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $outer
  # A net named as its port keeps that name only at the port: write_verilog
  # would join the inner net to the port by name (a loop through
  # scan_out[9] in the first two-round database).
  if {[$net getName] eq [$bterm getName]} {
    $net rename eco_port_inner_$port_buffers
    $outer rename [$bterm getName]
  }
  puts "eco: port [$bterm getName] buffered ([llength $iterms] cells on its net)"
  incr port_buffers
}

# --------------------------------------------------------------------------
# Lockup latches
# --------------------------------------------------------------------------
# A lockup latch is clocked by the branch of the flop that launches into
# it, but scan stitching put it beside the next flop, on the other branch,
# so the tree reached it over a long wire (up to 361 ps of slew). Each latch
# moves beside its launching flop and takes that flop's own leaf net; the
# long wire is now on its data output, which a chain of buffers, one every
# $lockup_spacing um along the way, drives to the next flop's scan input.
set lockup_spacing 40.0
set moved_lockups 0
foreach inst [$block getInsts] {
  if {![string match lockup_* [$inst getName]]} continue
  # The launching flop, behind any buffers on the way
  set net [[$inst findITerm D] getNet]
  set launch ""
  for {set depth 0} {$depth < 16 && $launch eq ""} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    if {[$driver findITerm CLK] ne "NULL"} {
      set launch $driver
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$launch eq ""} {
    error "eco: [$inst getName] has no launching flop on its D input"
  }
  # A latch already beside its launching flop, on that flop's leaf net, was
  # moved by the first round.
  set clock_pin [$inst findITerm CLK]
  lassign [$launch getLocation] x y
  lassign [$inst getLocation] lx ly
  if {[$clock_pin getNet] eq [[$launch findITerm CLK] getNet] &&
      abs($lx - $x) + abs($ly - $y) < 10 * $dbu} continue
  $inst setLocation $x $y
  $clock_pin disconnect
  $clock_pin connect [[$launch findITerm CLK] getNet]
  set output [$inst findITerm Q]
  set far_net [$output getNet]
  # The far end: the scan input that the latch feeds
  set far_x $x
  set far_y $y
  foreach iterm [$far_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] far_x far_y
    }
  }
  set span [expr {abs($far_x - $x) + abs($far_y - $y)}]
  set count [expr {1 + int($span / ($lockup_spacing * $dbu))}]
  set net [odb::dbNet_create $block eco_lockup_q_$moved_lockups]
  $output disconnect
  $output connect $net
  for {set i 0} {$i < $count} {incr i} {
    # Along x first, then y
    set along [expr {$span * $i / double($count)}]
    set step_x [expr {min($along, abs($far_x - $x))}]
    set step_y [expr {$along - $step_x}]
    set bx [expr {int($x + ($far_x >= $x ? $step_x : -$step_x))}]
    set by [expr {int($y + ($far_y >= $y ? $step_y : -$step_y))}]
    set buffer [new_buffer $eco_buffer eco_lockup_buffer_${moved_lockups}_$i $bx $by]
    [$buffer findITerm A] connect $net
    if {$i == $count - 1} {
      set net $far_net
    } else {
      set net [odb::dbNet_create $block eco_lockup_q_${moved_lockups}_$i]
    }
    [$buffer findITerm Y] connect $net
  }
  incr moved_lockups
}
puts "eco: $port_buffers port buffers, $moved_lockups lockup latches moved to their launching flops"

# --------------------------------------------------------------------------
# Crowded leaf nets
# --------------------------------------------------------------------------
# Sign-off allows 60 ps of clock slew at the sinks at TT. A leaf buffer
# whose sinks see more than $leaf_slew_limit ps at SS (the slow corner's
# slew is above the typical one's) is sized up, one step at a time, until
# its sinks are under that or it has the largest size.
set leaf_slew_limit 70.0
set clock_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# In the second round the largest size is BUFx12f, and leaf buffers that the
# first round made BUFx16f go back to it: sign-off's static drop on VSS
# read 0.523% (at most 0.5%) at clkbuf_leaf_51_clk_regs at BUFx16f. Their
# sinks that are then over the bound get buffers of their own below.
if {$eco_from ne "final"} {
  set clock_sizes [lrange $clock_sizes 0 2]
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] &&
        [[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_L"} {
      $inst swapMaster [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
      puts "eco: [$inst getName] back to BUFx12f_ASAP7_75t_L"
    }
  }
}
set crowded [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew <= $leaf_slew_limit} continue
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
  if {[llength $driver] != 1} continue
  set cell [get_cells -of_objects $driver]
  set name [get_full_name $cell]
  if {![dict exists $crowded $name] || [lindex [dict get $crowded $name] 1] < $slew} {
    dict set crowded $name [list $cell $slew]
  }
}
set resized_leaves 0
dict for {name entry} $crowded {
  lassign $entry cell slew
  set sinks [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]] -filter "direction==input"]
  set master [get_property $cell ref_name]
  set first $master
  set worst $slew
  while {$worst > $leaf_slew_limit} {
    set size [lsearch -exact $clock_sizes $master]
    if {$size < 0 || $size == [llength $clock_sizes] - 1} break
    set master [lindex $clock_sizes [expr {$size + 1}]]
    replace_cell $cell $master
    set worst 0.0
    foreach sink $sinks {
      set worst [expr {max($worst, [get_property $sink slew_max])}]
    }
  }
  puts [format "eco: %s %.1f ps, %s to %s, %.1f ps" $name $slew $first $master $worst]
  if {$master ne $first} {
    incr resized_leaves
  }
}
puts "eco: $resized_leaves leaf buffers sized up"

# In the second round, a sink still over the bound on the first round's
# extracted wires gets a clock buffer of its own beside it: after the
# first round one register's sink read 116.1 ps at TT behind a leaf buffer
# already at the largest size.
set sink_buffers 0
if {$eco_from ne "final"} {
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $leaf_slew_limit} continue
    set cell_name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst [string map {[ \\[ ] \\]} $cell_name]]
    if {$inst eq "NULL"} {
      error "eco: no cell $cell_name in the database"
    }
    set iterm [$inst findITerm CLK]
    set leaf [$iterm getNet]
    lassign [$inst getLocation] x y
    set buffer [new_buffer $clock_buffer eco_sink_buffer_$sink_buffers $x $y]
    set net [odb::dbNet_create $block eco_sink_clk_$sink_buffers]
    $net setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $leaf
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    puts [format "eco: %s %.1f ps, own clock buffer" $cell_name $slew]
    incr sink_buffers
  }
}
puts "eco: $sink_buffers sinks with a clock buffer of their own"

# --------------------------------------------------------------------------
# Electrical and timing repair
# --------------------------------------------------------------------------
# Functional hold is repaired with the flow's hold margin (setup.tcl).
# With no margin, the second round's own hold buffers and sink buffers,
# timed before their wires were routed, left 4 endpoints at FF up to
# -5.1 ps on the routed result (runs/oban_simd_route.rst, section 12), and
# hold inside a partition reads a few ps worse in flat timing than alone.
# The shift mode's misses (scan_en to scan-enable pins) are repaired with
# no margin below: with the scan controls free under the functional
# constraints 9,206 endpoints fell inside a 23 ps margin.
repair_design
set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells]} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_buffer_removal

# Shift-mode hold. The functional and shift SDCs give scan_en the same
# minimum input delay from the mean clock arrival, the same hold
# uncertainty and the same derates, and scan_en reaches nothing but
# scan-enable pins, so with scan_en's case analysis taken off, the
# functional session times exactly the shift mode's scan_en paths
# (scan_in to SI is timed in both). Sign-off's shift mode checks the result.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 0 -setup_margin $setup_margin -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
if {[llength $delay_cells]} {
  set_dont_use $delay_cells
}
# Buffer removal is skipped: it took away a port's buffer (scan_out[15])
# in the first run of the stage.
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal

# --------------------------------------------------------------------------
# Placement of new and resized cells
# --------------------------------------------------------------------------
# Unchanged cells are locked around detailed placement, so that only new
# and resized cells move.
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

# The wires of every net on a new, resized or moved cell are routed again.
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
foreach net $listed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: [llength $changed] new or changed cells, $rerouted nets to route again"
global_route -end_incremental

# --------------------------------------------------------------------------
# Fill and route
# --------------------------------------------------------------------------
# Fill goes in ahead of the router, as in the routing stage.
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

# A route that leaves violations is no ECO database. It is kept as
# ${eco_to}_open.odb and .def, to be looked at and streamed for the spacing
# check, and the stage fails.
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $build/${eco_to}_open.odb
  write_def $build/${eco_to}_open.def
  error "the detailed route left $violations violations; its database is $build/${eco_to}_open.odb"
}

# extract_parasitics drops the router's patches, so the database and the
# DEF are written first.
save_stage $build $eco_to
write_def $build/$eco_to.def
write_verilog $build/$eco_to.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/$eco_to.spef
report_stage $build $eco_to
