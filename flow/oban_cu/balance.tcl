# ==========================================================================
# balance.tcl  Balance of the top's clock branches and timing repair
# ==========================================================================
# A branch of the top's tree (cts.tcl) is a tap of free registers, a clock
# gate, or a partition. Its arrival is the middle of its registers' clock
# arrivals at SS; a partition's is its clock pin's arrival plus the
# partition's own insertion delay. Every branch is brought to the latest
# one by a chain of buffers ahead of its tap, gate or clock pin:
# - round 0 measures the branches without chains and sets the target, the
#   latest branch;
# - each later round measures what each chain's buffers really gave, and
#   builds every chain again with the count that this gain asks for.
# The SRF clock pins then join the leaf net of the nearest register, the
# SDC is read again with the tree built, and timing is repaired.

source flow/oban_cu/setup.tcl
source flow/oban_cu/fences.tcl
source flow/oban_cu/modes.tcl
source flow/lib/scan.tcl
set_thread_count $threads
read_db $build/cts_tree.odb
read_cu_libs
set ::clock_tree_built 1
read_cu_sdc
hold_test_mode
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_wire_models $signal_rc_layers $clock_layer
set_dont_use $dont_use
set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
# The partition's mean register insertion delay at SS behind its clock pin:
# 362.3 ps, the clock_arrival figure of signoff's clocks check on the
# partition's hand-off (runs/oban_simd_route.rst, section 20).
set simd_insertion  [env_or SIMD_INSERTION_PS 362.3]
set delay_buffer    BUFx4_ASAP7_75t_L
set first_gain      25.0
set balance_rounds  3
# The buffer that parts a data pin from its driver's other loads
set hold_pin_buffer BUFx2_ASAP7_75t_R

# --------------------------------------------------------------------------
# Branches
# --------------------------------------------------------------------------
# The tap that clocks a register, up through the tree's buffers
proc tap_of {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match tap_* [$inst getName]]} {
      return $inst
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each branch: {input-iterm flops}; a partition's flops are empty.
set branches [dict create]
set by_tap [dict create]
foreach flop [scan_flops] {
  set tap [tap_of $flop]
  if {$tap eq ""} {
    error "balance: [$flop getName] hangs on no tap or clock gate"
  }
  dict lappend by_tap [$tap getName] $flop
}
dict for {name flops} $by_tap {
  set inst [$block findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    dict set branches $name [list [$inst findITerm CLK] $flops]
  } else {
    dict set branches $name [list [$inst findITerm A] $flops]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    dict set branches [$inst getName] [list [$inst findITerm clk] {}]
  }
}
puts "balance: [dict size $branches] branches"

# The arrival is read at the pin itself: a path from a partition's clock
# pin starts at the partition's output, after its clock-to-output delay.
proc clock_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    error "balance: no pin $pin_name"
  }
  return [get_property $pin arrival_max_rise]
}

proc measure_branches {} {
  estimate_parasitics -placement
  set found [dict create]
  dict for {name entry} $::branches {
    lassign $entry iterm flops
    if {![llength $flops]} {
      set latency [expr {[clock_arrival "[plain_name [$iterm getInst]]/clk"] + $::simd_insertion}]
      dict set found $name [list $latency $latency $latency 1]
      continue
    }
    set values [lmap flop $flops {clock_arrival "[plain_name $flop]/CLK"}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set found $name [list $low $high [expr {($low + $high) / 2.0}] [llength $values]]
  }
  return $found
}

proc report_branches {handle title latencies} {
  puts $handle $title
  puts $handle [format "  %-60s %6s %8s %8s %8s %6s" branch flops min_ps max_ps mid_ps chain]
  dict for {name figures} $latencies {
    lassign $figures low high middle count
    puts $handle [format "  %-60s %6d %8.1f %8.1f %8.1f %6d" $name $count $low $high $middle \
      [llength [dict get $::chains $name]]]
  }
}

# --------------------------------------------------------------------------
# Chains
# --------------------------------------------------------------------------
# A branch's chain stands between its input pin and the net that fed it;
# the buffers stand at the pin, and legalisation spreads them.
set chains [dict create]
dict for {name entry} $branches {
  dict set chains $name {}
}
set chain_index 0

proc set_chain {name count} {
  set block [ord::get_db_block]
  lassign [dict get $::branches $name] iterm flops
  set old [dict get $::chains $name]
  if {[llength $old]} {
    set feed [[[lindex $old 0] findITerm A] getNet]
    $iterm disconnect
    foreach buffer $old {
      set out [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
    }
    $iterm connect $feed
  }
  set net [$iterm getNet]
  if {[[$iterm getInst] isBlock]} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  } else {
    lassign [[$iterm getInst] getLocation] x y
  }
  set master [[ord::get_db] findMaster $::delay_buffer]
  set buffers {}
  if {$count > 0} {
    $iterm disconnect
    for {set i 0} {$i < $count} {incr i} {
      set buffer [odb::dbInst_create $block $master clkdelay_$::chain_index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clkdelay_${::chain_index}_clk]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      lappend buffers $buffer
      incr ::chain_index
    }
    $iterm connect $net
  }
  dict set ::chains $name $buffers
}

# --------------------------------------------------------------------------
# Rounds
# --------------------------------------------------------------------------
file mkdir $build/reports
set balance_report [open $build/reports/clock_balance.rpt w]
set base [measure_branches]
report_branches $balance_report "round 0: no chains" $base
set target [tcl::mathfunc::max {*}[lmap {name figures} $base {lindex $figures 2}]]
puts $balance_report [format "  target %.1f ps" $target]
set gain [dict create]
dict for {name figures} $base {
  dict set gain $name $first_gain
}
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set total 0
  dict for {name figures} $base {
    set deficit [expr {$target - [lindex $figures 2]}]
    set count [expr {max(0, int(floor($deficit / [dict get $gain $name] + 0.5)))}]
    if {$count != [llength [dict get $chains $name]]} {
      set_chain $name $count
    }
    incr total $count
  }
  legalise_cu
  set latencies [measure_branches]
  report_branches $balance_report "round $round: $total buffers" $latencies
  # The gain of each chain's buffers, from its branch's rise over round 0
  set worst 0.0
  dict for {name figures} $latencies {
    set count [llength [dict get $chains $name]]
    set rise [expr {[lindex $figures 2] - [lindex [dict get $base $name] 2]}]
    if {$count > 0 && $rise > 0} {
      dict set gain $name [expr {$rise / $count}]
    }
    set worst [expr {max($worst, abs([lindex $figures 2] - $target))}]
  }
  puts $balance_report [format "  furthest branch from the target: %.1f ps" $worst]
  puts [format "balance: round %d, %d buffers, furthest branch %.1f ps from %.1f ps" \
    $round $total $worst $target]
}
close $balance_report

# --------------------------------------------------------------------------
# SRF clock pins
# --------------------------------------------------------------------------
# Each SRF clock pin joins the leaf net of the nearest register whose clock
# passes no clock gate. Taken from any register, the pins of u_srf0 and
# u_srf1 had joined the leaf of the configuration unit's gated access
# clock, which the final netlist's simulation and its equivalence check
# both failed.
proc ungated_clock {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 0
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "balance: clock net [$net getName] is driven by $master"
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set registers {}
set clock_nets [dict create]
foreach register [scan_flops] {
  set net [[$register findITerm CLK] getNet]
  if {![dict exists $clock_nets $net]} {
    dict set clock_nets $net [ungated_clock $net]
  }
  if {[dict get $clock_nets $net]} {
    lappend registers $register
  }
}
puts "balance: [llength $registers] registers on ungated leaves for the SRF clock pins"

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $srf_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      error "balance: [$inst getName]/$pin is already connected"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set distance ""
    foreach register $registers {
      lassign [$register getLocation] rx ry
      set d [expr {abs($rx - $x) + abs($ry - $y)}]
      if {$best eq "" || $d < $distance} {
        set best $register
        set distance $d
      }
    }
    $iterm connect [[$best findITerm CLK] getNet]
  }
}
estimate_parasitics -placement
repair_clock_nets
legalise_cu

# --------------------------------------------------------------------------
# Port budgets after the tree
# --------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which exists
# only now: the SDC is read again with the tree marked built.
read_cu_sdc
hold_test_mode
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_clock_latency >> $build/reports/cts_skew.rpt

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalise_cu

# Hold repair puts its buffers at a driver and takes the driver's worst
# setup slack over all its loads as the room it has. A port buffer or a
# register output that also feeds a path with no setup slack then gets no
# buffer, and the register behind it keeps its miss (RSZ-0064; on the views
# of the BUFx8 partition 43 endpoints, u_op_in/op[90]_reg/D at -87.1 ps,
# whose port buffer also feeds the op_ready terms, and scan inputs of the
# crossbar's rows). Each endpoint that still misses gets a buffer of its
# own at its data pin, which parts it from the driver's other loads, and
# hold and setup are repaired again.
proc hold_endpoints {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 10000 \
                  -endpoint_path_count 1 -slack_max 0] {
    lappend found [get_full_name [get_property $path endpoint]]
  }
  return $found
}
estimate_parasitics -placement
set left [hold_endpoints]
puts "balance: [llength $left] endpoints miss hold after repair"
set index 0
foreach name $left {
  insert_buffer -buffer_cell $hold_pin_buffer -load_pins [get_pins $name] \
    -buffer_name hold_pin_$index -net_name hold_pin_${index}_net
  incr index
}
if {$index > 0} {
  legalise_cu
  estimate_parasitics -placement
  repair_timing -hold -hold_margin $hold_margin
  repair_timing -setup -setup_margin $setup_margin
  legalise_cu
}
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts.odb
