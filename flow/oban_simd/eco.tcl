# ==========================================================================
# eco.tcl  oban_simd ECO on the routed database
# ==========================================================================
# The first sign-off run of the routed partition (runs/oban_simd_route.rst,
# section 8) left three kinds of miss, which this stage mends on the routed
# database:
# - ports that meet logic with no buffer: the scan inputs and scan_en,
#   which the placement's port buffering skipped under case analysis;
# - clock slew at the lockup latches, which stand at a chain's crossing,
#   far from the leaf cluster that clocks them, and at a few data pins;
# - hold at two SRAM write-data pins in the functional mode (-1.7 ps at
#   FF with the flow's parasitics).
# Hold in the shift mode (scan_en to 5 scan-enable pins) is not repaired
# here; see the note at the repair.
# Cells that the stage does not change keep their place, and only the nets
# of new, resized or moved cells are routed again.

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build final $macros $func_sdc
set_wire_models $signal_rc $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use
foreach corner $corner_names {
  read_spef -corner $corner $build/final.spef
}
set block [ord::get_db_block]
file mkdir $build/reports

# Sign-off's slew limit is 320 ps; the stage aims 20 ps below it.
set_max_transition 300 [current_design]

set eco_buffer  BUFx4_ASAP7_75t_R
set clock_buffer BUFx4_ASAP7_75t_L
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# --------------------------------------------------------------------------
# Port buffers
# --------------------------------------------------------------------------
# Every input but the clock drives one buffer or delay cell; placement's
# port buffering skipped the scan inputs, scan_en and test_mode.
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

# --------------------------------------------------------------------------
# Lockup latch clocks
# --------------------------------------------------------------------------
# Each lockup latch gets a clock buffer of its own beside it, driven from
# its leaf net. The buffer adds about 20 ps to the latch's clock, which
# only widens its hold margin to the next branch.
set lockup_buffers 0
foreach inst [$block getInsts] {
  if {![string match lockup_* [$inst getName]]} continue
  set iterm [$inst findITerm CLK]
  set leaf [$iterm getNet]
  lassign [$inst getLocation] x y
  set buffer [new_buffer $clock_buffer eco_lockup_clock_$lockup_buffers $x $y]
  set net [odb::dbNet_create $block eco_lockup_clk_$lockup_buffers]
  $net setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  incr lockup_buffers
}
puts "eco: $port_buffers port buffers, $lockup_buffers lockup clock buffers"

# --------------------------------------------------------------------------
# Electrical and timing repair
# --------------------------------------------------------------------------
# Hold is repaired in the functional mode only where it fails. The shift
# mode's misses (scan_en to scan-enable pins) are not repaired here:
# OpenSTA cannot unset the reference-pin input delays of the functional
# SDC, so one session cannot switch to the shift constraints, and with the
# scan controls free under the functional constraints 9,206 endpoints fell
# inside a 23 ps margin. The buffer now at scan_en adds delay to them.
repair_design
set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells]} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin 0 -setup_margin $setup_margin
if {[llength $delay_cells]} {
  set_dont_use $delay_cells
}
repair_timing -setup -setup_margin $setup_margin

# --------------------------------------------------------------------------
# Placement of new and resized cells
# --------------------------------------------------------------------------
# Unchanged cells are locked around detailed placement, so that only new
# and resized cells move.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] &&
      [dict get $masters_before $name] eq [[$inst getMaster] getName] &&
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
puts "eco: [llength $changed] new or changed cells, $rerouted nets to route again"
global_route -end_incremental

# --------------------------------------------------------------------------
# Route and fill
# --------------------------------------------------------------------------
detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
set fill_masters {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# extract_parasitics drops the router's patches, so the database and the
# DEF are written first.
save_stage $build eco
write_def $build/eco.def
write_verilog $build/eco.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/eco.spef
report_stage $build eco
