# ==========================================================================
# cts.tcl  Clock tree of the top and timing repair
# ==========================================================================

source flow/oban_cu/setup.tcl
source flow/oban_cu/fences.tcl
source flow/lib/scan.tcl
source flow/lib/clock.tcl
set_thread_count $threads
read_db $build/placed.odb
read_cu_libs
read_cu_sdc

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_wire_models $signal_rc_layers $clock_layer
set_dont_use $dont_use

# --------------------------------------------------------------------------
# SRF clock pins off the macro tree
# --------------------------------------------------------------------------
# The tree builder puts SRAMs and partitions on one macro tree, which clocks
# the SRFs well ahead of the flops that feed them. Their clock pins are taken
# off before the tree and hung on the register tree after it.
set srf_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $srf_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend srf_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}

# --------------------------------------------------------------------------
# Tree
# --------------------------------------------------------------------------
# Without -dont_use_dummy_load the builder stops on its balancing loads
# (CTS-0118, no physical master for INVx5_ASAP7_75t_R).
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -dont_use_dummy_load

# --------------------------------------------------------------------------
# Branch balance
# --------------------------------------------------------------------------
# The builder puts the 41 clock gates and the four partitions on one macro
# tree, ahead of the free registers (flow/lib/clock.tcl). A partition's
# flops are clocked its own insertion delay after its clock pin: the mean
# register insertion of the partition's tree at SS, 339.4 ps in
# check_clock on the partition's clock-tree database of the run recorded in
# runs/oban_simd_route.rst.
set simd_insertion  [env_or SIMD_INSERTION_PS 339.4]
set delay_buffer    BUFx4_ASAP7_75t_L
set stage_delay     22.0
set balance_samples 12

set ::clock_tree_built 1
read_cu_sdc
estimate_parasitics -placement
set branches [branch_flops]
set latencies [branch_latencies $branches $balance_samples]
set partition_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition} continue
  set pin_latency [pin_clock_latency "[$inst getName]/clk"]
  if {$pin_latency eq ""} {
    error "no clock arrival at [$inst getName]/clk"
  }
  set latency [expr {$pin_latency + $simd_insertion}]
  dict set latencies [$inst getName] [list $latency $latency $latency 1]
  dict set partition_pins [$inst getName] [$inst findITerm clk]
}
set regs_root ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf_regs_* [$inst getName]]} {
    set regs_root [$inst getName]
  }
}
set balance_report [open $build/clock_balance.rpt w]
report_branches $balance_report "before" $latencies
set target [tcl::mathfunc::max {*}[lmap {branch figures} $latencies {lindex $figures 2}]]
set inserted 0
dict for {branch figures} $latencies {
  set deficit [expr {$target - [lindex $figures 2]}]
  set count [expr {int(floor($deficit / $stage_delay + 0.25))}]
  if {$count < 1} continue
  if {[dict exists $partition_pins $branch]} {
    set iterm [dict get $partition_pins $branch]
  } elseif {[[ord::get_db_block] findInst $branch] ne "NULL"} {
    set iterm [[[ord::get_db_block] findInst $branch] findITerm CLK]
  } elseif {$regs_root ne ""} {
    set iterm [[[ord::get_db_block] findInst $regs_root] findITerm A]
  } else {
    error "clock branch $branch has no gate, block or root buffer"
  }
  insert_delay_chain $iterm $count $delay_buffer clkdelay
  puts $balance_report [format "  %-70s +%d buffers for %.1f ps" $branch $count $deficit]
  incr inserted $count
}
puts "clock balance: target $target ps, $inserted buffers"
estimate_parasitics -placement
set after [branch_latencies $branches $balance_samples]
dict for {name iterm} $partition_pins {
  set latency [expr {[pin_clock_latency "$name/clk"] + $simd_insertion}]
  dict set after $name [list $latency $latency $latency 1]
}
report_branches $balance_report "after" $after
close $balance_report

# Each SRF clock pin joins the leaf net of the nearest register.
set registers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend registers $inst
  }
}
foreach {iterm net} $srf_clock_pins {
  lassign [[$iterm getInst] getLocation] x y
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
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
legalise_cu

# --------------------------------------------------------------------------
# Port budgets after the tree
# --------------------------------------------------------------------------
# The port delays count from the registers' mean clock arrival, which exists
# only now: the SDC is read again with the tree marked built.
set ::clock_tree_built 1
read_cu_sdc
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
legalise_cu
check_placement -verbose

report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/cts.odb
