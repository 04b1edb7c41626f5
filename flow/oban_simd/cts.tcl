# ==========================================================================
# cts.tcl  oban_simd clock tree, lockup latches and repair
# ==========================================================================

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
source flow/lib/scan.tcl
set_thread_count $threads

open_stage $build place $macros $func_sdc
set_wire_models $signal_rc $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use
set block [ord::get_db_block]
file mkdir $build/reports

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# The tree builder would give the SRAMs a macro tree of their own, clocked
# apart from the flops that talk to them. Their clock pins are taken off
# before the tree and joined to an ungated register leaf after it.
set sram_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  set root_net [$iterm getNet]
  $iterm disconnect
}
set root_name [$root_net getName]

# Without -dont_use_dummy_load the builder stopped on its balancing loads
# (CTS-0118, no physical master for CKINVDCx5p33_ASAP7_75t_R).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -dont_use_dummy_load
set ::clock_tree_built 1
read_constraints $func_sdc
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Gated branch balance
# --------------------------------------------------------------------------
# The builder counts the 33 clock gates as macro sinks and clocks them from
# a short tree of their own, about 100 ps ahead of the free registers, and
# the gated trees below them differ in depth. Each branch (a clock gate and
# its flops, or the free registers) is measured on a sample of its flops,
# and a chain of buffers ahead of the gate, or ahead of the register tree's
# root buffer, brings its middle latency up to the latest branch.
proc branch_flops {} {
  set branches [dict create]
  foreach inst [scan_flops] {
    dict lappend branches [clock_branch $inst] $inst
  }
  return $branches
}

proc clock_latency {inst} {
  set pin [get_pins -quiet "[plain_name $inst]/CLK"]
  foreach path_end [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
    return [get_property [lindex [get_property $path_end points] 0] arrival]
  }
  return ""
}

proc branch_latencies {branches samples} {
  set found [dict create]
  dict for {branch flops} $branches {
    set count [llength $flops]
    set step [expr {max(1, $count / $samples)}]
    set values {}
    for {set i 0} {$i < $count} {incr i $step} {
      set latency [clock_latency [lindex $flops $i]]
      if {$latency ne ""} {
        lappend values $latency
      }
    }
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set found $branch [list $low $high [expr {($low + $high) / 2.0}] $count]
  }
  return $found
}

proc report_branches {handle title latencies} {
  puts $handle "$title"
  puts $handle [format "  %-90s %6s %8s %8s %8s" branch flops min_ps max_ps mid_ps]
  dict for {branch figures} $latencies {
    lassign $figures low high middle count
    puts $handle [format "  %-90s %6d %8.1f %8.1f %8.1f" $branch $count $low $high $middle]
  }
}

# The chain goes between a clock pin and its net; the buffers stand where
# the pin is, and detailed placement spreads them.
proc insert_delay_chain {iterm count master prefix} {
  set block [ord::get_db_block]
  set db_master [[ord::get_db] findMaster $master]
  lassign [[$iterm getInst] getLocation] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set i 0} {$i < $count} {incr i} {
    set name ${prefix}_[llength [$block getInsts]]
    set buffer [odb::dbInst_create $block $db_master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

set regs_root ""
foreach inst [$block getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    set regs_root [$inst getName]
  }
}

set delay_buffer    BUFx4_ASAP7_75t_L
set stage_delay     22.0
set balance_rounds  1
set balance_samples 12
set balance_report [open $build/reports/clock_balance.rpt w]
set branches [branch_flops]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set latencies [branch_latencies $branches $balance_samples]
  report_branches $balance_report "round $round, before" $latencies
  set target [tcl::mathfunc::max {*}[lmap {branch figures} $latencies {lindex $figures 2}]]
  set inserted 0
  dict for {branch figures} $latencies {
    set deficit [expr {$target - [lindex $figures 2]}]
    set count [expr {int(floor($deficit / $stage_delay + 0.25))}]
    if {$count < 1} continue
    if {$branch eq $root_name} {
      set iterm [[$block findInst $regs_root] findITerm A]
    } else {
      set iterm [[$block findInst $branch] findITerm CLK]
    }
    insert_delay_chain $iterm $count $delay_buffer clkdelay
    puts $balance_report [format "  %-90s +%d buffers for %.1f ps" $branch $count $deficit]
    incr inserted $count
  }
  puts "clock balance round $round: target $target ps, $inserted buffers"
  if {!$inserted} break
  estimate_parasitics -placement
}
report_branches $balance_report "after" [branch_latencies $branches $balance_samples]
close $balance_report

# --------------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------------
# Each SRAM gets a clock buffer of its own beside its clock pin, fed from the
# net that drives the nearest free leaf buffer, so that it stands at the
# registers' depth. The VRF clock is not gated in the RTL, so no gated leaf
# may serve. Hung straight on the nearest free leaf, six of the south SRAMs
# shared leaves 40 to 120 um away once the EX1 and EX2 registers moved
# behind their clock gate, and arrived up to 300 ps after the registers.
set free_leaves {}
foreach inst [dict get $branches $root_name] {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [lsearch -exact $free_leaves [$driver getInst]] < 0} {
    lappend free_leaves [$driver getInst]
  }
}
set block [ord::get_db_block]
set sram_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
foreach iterm $sram_clocks {
  set sram [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e18
  foreach leaf $free_leaves {
    lassign [inst_centre $leaf] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name "sram_clock_[string map {. _ / _} [$sram getName]]"
  set buffer [odb::dbInst_create $block $sram_buffer $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
}
global_connect
estimate_parasitics -placement
repair_clock_nets
legalize_cells
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Scan lockups
# --------------------------------------------------------------------------
insert_lockup_latches $scan_in_port $scan_chains $lockup_latch $build/reports/lockup_latches.rpt
legalize_cells
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew_before_repair.rpt
report_stage $build cts_tree

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Port budgets count from the mean register clock arrival, which exists
# only now, so the constraints are read again.
read_constraints $func_sdc
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
legalize_cells
estimate_parasitics -placement

# The SRAM inputs need 50 ps of hold at every corner. The platform's delay
# cells are freed for hold repair alone, since they give that delay in a
# fraction of the area of a chain of BUFx2.
set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells]} {
  unset_dont_use $delay_cells
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
if {[llength $delay_cells]} {
  set_dont_use $delay_cells
}
legalize_cells
check_placement -verbose
estimate_parasitics -placement

report_clock_skew > $build/reports/cts_skew.rpt
report_clock_skew -hold >> $build/reports/cts_skew.rpt
report_clock_latency -clock [all_clocks] >> $build/reports/cts_skew.rpt
report_stage $build cts
save_stage $build cts
