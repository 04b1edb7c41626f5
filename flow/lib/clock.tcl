# ==========================================================================
# clock.tcl  Clock branch balance after the tree builder
# ==========================================================================
# The tree builder counts clock gates and hardened blocks as macro sinks and
# clocks them from a short tree of their own, well ahead of the free
# registers, and the gated trees below them differ in depth. Each branch (a
# clock gate and its flops, the free registers, or a block whose own tree
# adds its insertion delay) is measured on a sample of its flops, and a
# chain of buffers ahead of the gate, the register tree's root buffer or
# the block's clock pin brings its middle latency up to the latest branch.
# The partition flow keeps its own copy of these procedures in
# flow/oban_simd/cts.tcl until its next rebuild.

proc branch_flops {} {
  set branches [dict create]
  foreach inst [scan_flops] {
    dict lappend branches [clock_branch $inst] $inst
  }
  return $branches
}

proc pin_clock_latency {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  foreach path_end [find_timing_paths -from $pin -path_delay max -group_path_count 1] {
    return [get_property [lindex [get_property $path_end points] 0] arrival]
  }
  return ""
}

proc flop_clock_latency {inst} {
  return [pin_clock_latency "[plain_name $inst]/CLK"]
}

# Figures of each branch: {min max middle count}
proc branch_latencies {branches samples} {
  set found [dict create]
  dict for {branch flops} $branches {
    set count [llength $flops]
    set step [expr {max(1, $count / $samples)}]
    set values {}
    for {set i 0} {$i < $count} {incr i $step} {
      set latency [flop_clock_latency [lindex $flops $i]]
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
  puts $handle [format "  %-70s %6s %8s %8s %8s" branch flops min_ps max_ps mid_ps]
  dict for {branch figures} $latencies {
    lassign $figures low high middle count
    puts $handle [format "  %-70s %6d %8.1f %8.1f %8.1f" $branch $count $low $high $middle]
  }
}

# The chain goes between a clock pin and its net; the buffers stand where
# the pin is, and detailed placement spreads them.
proc insert_delay_chain {iterm count master prefix} {
  set block [ord::get_db_block]
  set db_master [[ord::get_db] findMaster $master]
  lassign [[$iterm getInst] getLocation] x y
  if {[[$iterm getInst] isBlock]} {
    # A block's clock pin lies on its edge; the chain stands at the pin.
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [$box yMin]
  }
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
