# ==========================================================================
# floorplan.tcl  oban_simd outline, macros, pins and rows
# ==========================================================================

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
set_thread_count $threads
suppress_message PPL 70

# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------
read_views $macros
read_verilog $build/synth.v
link_design $design
read_constraints $func_sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set synth_area [cell_area]
swap_scan_flops $scan_enable
set scan_area [cell_area]
require_constrained $build/reports/floorplan_unconstrained.rpt

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------
# The height holds the cells and the macros at the planned utilization,
# rounded up to an even number of rows.
set vrf_master [[ord::get_db] findMaster $vrf_macro]
set macro_w [expr {[$vrf_master getWidth] / double($dbu)}]
set macro_h [expr {[$vrf_master getHeight] / double($dbu)}]
set macro_area [expr {[llength [macro_insts]] * $macro_w * $macro_h}]
set raw_height [expr {($scan_area + $macro_area) / ($utilization * $core_width)}]
set rows [expr {int(ceil($raw_height / $grid_y))}]
incr rows [expr {$rows % 2}]
set core_height [expr {$rows * $grid_y}]

set stack_pitch [expr {ceil($macro_h / $grid_y) * $grid_y}]
if {$core_height < 2 * $stack_pitch + 10.0} {
  puts "ERROR: height $core_height um leaves no control strip above the macros"
  exit 1
}

file mkdir $build/reports
set size_report [open $build/reports/floorplan_size.rpt w]
foreach line [list \
  [format "synthesized cell area      %10.1f um2" $synth_area] \
  [format "cell area with scan flops  %10.1f um2" $scan_area] \
  [format "macro area (%2d x %s) %10.1f um2" [llength [macro_insts]] $vrf_macro $macro_area] \
  [format "width                      %10.3f um" $core_width] \
  [format "utilization                %10.2f" $utilization] \
  [format "height (cells + macros) / (utilization x width) = %.3f um" $raw_height] \
  [format "height, %d rows of %.3f um  %10.3f um" $rows $grid_y $core_height] \
  [format "logic strip between macro rows %10.3f um" [expr {$core_height - 2 * $stack_pitch}]] \
  [format "die, one row more at north and south %.3f x %.3f um" $core_width [expr {$core_height + 2 * $edge_margin}]]] {
  puts $line
  puts $size_report $line
}
close $size_report

# One row of margin at the north and south edges keeps the outer rails and
# their vias inside the die.
set die_height [expr {$core_height + 2 * $edge_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $core_width $die_height] \
  -core_area [list 0 $edge_margin $core_width [expr {$core_height + $edge_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# Slice k holds macro k of every bank. In each slice, banks 0 and 1 stand
# in the west column and banks 2 and 3 in the east column, so the pin edges
# face the channel between them. Banks 0 and 2 sit at the south edge and
# banks 1 and 3 at the north edge, flipped so that their address and clock
# pins face the middle. Stacked at the south edge, the columns closed M1 to
# M4 across the die for 84 um and left nets between slices no path but a U
# above the macros, which overflowed global routing.
set slice_width [expr {$core_width / $slices}]
set north_y [expr {floor(($edge_margin + $core_height - $macro_h) / $grid_y + 1e-9) * $grid_y}]

foreach inst [macro_insts] {
  set name [$inst getName]
  if {![regexp {bank(\d+)\D+(\d+)$} $name -> bank slice]} {
    puts "ERROR: $name does not name its bank and its slice"
    exit 1
  }
  set north [expr {$bank % 2}]
  if {$bank < 2} {
    set x [expr {ceil($slice * $slice_width / $grid_x - 1e-9) * $grid_x}]
    set orient [expr {$north ? "R180" : "MY"}]
  } else {
    set x [expr {floor((($slice + 1) * $slice_width - $macro_w) / $grid_x + 1e-9) * $grid_x}]
    set orient [expr {$north ? "MX" : "R0"}]
  }
  set y [expr {$north ? $north_y : $edge_margin}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact

  # Nudged within one M4 pitch, up at the south edge and down at the north
  # edge, until a track passes through the centre of every pin.
  $inst setPlacementStatus PLACED
  lassign [$inst getLocation] x_dbu y_dbu
  set step [expr {$north ? -1 : 1}]
  for {set nudge 0} {$nudge < 48 && [macro_pins_off_track $inst]} {incr nudge} {
    $inst setLocation $x_dbu [expr {$y_dbu + $step * ($nudge + 1)}]
  }
  $inst setPlacementStatus FIRM
}
require_legal_macros $grid_x $grid_y

# Halos keep rows and the placer off the macro edges.
foreach inst [macro_insts] {
  set box [$inst getBBox]
  lassign $macro_halo halo_x halo_y
  odb::dbBox_create $inst [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}] \
    [expr {round($halo_x * $dbu)}] [expr {round($halo_y * $dbu)}]
}

# Strips along every pin edge are kept free of logic by global placement
# and left to the hold buffers that the SRAM inputs need later. They are
# soft, since the legalizer treats any other blockage as a wall.
set hold_strips 0
foreach inst [macro_insts] {
  set box [$inst getBBox]
  set halo [expr {[lindex $macro_halo 0] * $dbu}]
  set room [expr {$hold_room * $dbu}]
  if {[$inst getOrient] in {MY R180}} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $room}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $room}]
  }
  create_blockage -region [list [expr {$x0 / $dbu}] [expr {[$box yMin] / double($dbu)}] \
    [expr {$x1 / $dbu}] [expr {[$box yMax] / double($dbu)}]] -soft
  incr hold_strips
}
puts "floorplan: $hold_strips soft strips for hold buffers"

# The channels beside the macros are closed to horizontal wires from one
# slice to the next, so logic placed there that serves several slices
# overflowed global routing (the write queue in the north channels). The
# global placer is kept out of the channels; the legalizer may still use
# them for the buffers that repair and hold fixing add.
set channel_blockages 0
foreach inst [macro_insts] {
  if {[$inst getOrient] ni {MY R180}} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMax] / double($dbu) + [lindex $macro_halo 0]}]
  set x1 [expr {$x0 + $slice_width - 2 * $macro_w - 2 * [lindex $macro_halo 0]}]
  create_blockage -region [list $x0 [expr {[$box yMin] / double($dbu)}] $x1 [expr {[$box yMax] / double($dbu)}]] -soft
  incr channel_blockages
}
puts "floorplan: $channel_blockages channels closed to global placement"

# --------------------------------------------------------------------------
# Rows and taps
# --------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [lindex $row_halo 0] -halo_width_y [lindex $row_halo 1]

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
# Every port is on M5 at the north edge, above the channels only, since a
# pin above a macro has no horizontal track below it down to the macro's
# foot. A bus of the lane datapath has its bits above their own slice's
# channel. clk is at the inner end of the east middle channel, the nearest
# point to the middle that a channel offers, and the control and test
# ports take every third track at the inner ends of the two middle
# channels. Tracks under
# the M5 supply straps are skipped.
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_pitch [expr {[$layer getPitch] / double($dbu)}]
set track_offset 0.012
set pin_size {0.024 0.24}
set strap_keepout [expr {$strap_width / 2 + 0.1}]

proc free_track {x} {
  global strap_offset strap_pitch strap_keepout
  foreach first [list $strap_offset [expr {$strap_offset + $strap_pitch / 2}]] {
    set distance [expr {fmod($x - $first + 100 * $strap_pitch, $strap_pitch)}]
    if {$distance < $strap_keepout || $strap_pitch - $distance < $strap_keepout} {
      return 0
    }
  }
  return 1
}

proc tracks_between {x0 x1} {
  global track_pitch track_offset
  set found {}
  set n [expr {int(ceil(($x0 - $track_offset) / $track_pitch))}]
  for {set x [expr {$track_offset + $n * $track_pitch}]} {$x <= $x1} {set x [expr {$x + $track_pitch}]} {
    if {[free_track $x]} {
      lappend found $x
    }
  }
  return $found
}

proc spread_pins {names tracks} {
  global pin_layer die_height pin_size
  set count [llength $names]
  set available [llength $tracks]
  if {$count > $available} {
    puts "ERROR: $count pins for $available tracks"
    exit 1
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {($index * $available) / $count}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $die_height] \
      -pin_size $pin_size -force_to_die_boundary
    incr index
  }
}

# Sliced buses: bit i of a w-bit bus belongs to slice (i * slices) / w.
set sliced {}
foreach bus $sliced_buses {
  set bits {}
  foreach term [$block getBTerms] {
    if {[lindex [split [$term getName] \[] 0] eq $bus} {
      lappend bits [$term getName]
    }
  }
  if {![llength $bits]} {
    puts "ERROR: sliced bus $bus matches no port"
    exit 1
  }
  foreach bit $bits {
    regexp {\[(\d+)\]} $bit -> index
    set slice [expr {($index * $slices) / [llength $bits]}]
    dict lappend sliced $slice [list $index $bit]
  }
}

set control {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {$name eq "clk" || [$term getSigType] in {POWER GROUND}} continue
  set bus [lindex [split $name \[] 0]
  if {$bus ni $sliced_buses} {
    lappend control $name
  }
}
set control [lsort -dictionary $control]

set west_control [lrange $control 0 [expr {[llength $control] / 2 - 1}]]
set east_control [lrange $control [expr {[llength $control] / 2}] end]

set middle_slices [list [expr {$slices / 2 - 1}] [expr {$slices / 2}]]
for {set slice 0} {$slice < $slices} {incr slice} {
  set x0 [expr {$slice * $slice_width + $macro_w + [lindex $macro_halo 0] + 0.5}]
  set x1 [expr {($slice + 1) * $slice_width - $macro_w - [lindex $macro_halo 0] - 0.5}]
  set tracks [tracks_between $x0 $x1]
  if {$slice == [lindex $middle_slices 0]} {
    set span [expr {3 * [llength $west_control]}]
    set inner [lrange $tracks end-[expr {$span - 1}] end]
    set tracks [lrange $tracks 0 end-$span]
    spread_pins $west_control $inner
  } elseif {$slice == [lindex $middle_slices 1]} {
    place_pin -pin_name clk -layer $pin_layer -location [list [lindex $tracks 0] $die_height] \
      -pin_size $pin_size -force_to_die_boundary
    set span [expr {3 * [llength $east_control]}]
    set inner [lrange $tracks 3 [expr {$span + 2}]]
    set tracks [lrange $tracks [expr {$span + 3}] end]
    spread_pins $east_control $inner
  }
  set names {}
  foreach item [lsort -integer -index 0 [lsort -dictionary -index 1 [dict get $sliced $slice]]] {
    lappend names [lindex $item 1]
  }
  spread_pins $names $tracks
}
puts "floorplan: [llength [$block getBTerms]] pins on $pin_layer"

save_stage $build floorplan
