# ==========================================================================
# scan.tcl  Scan flop swap, chain stitching and lockup latches
# ==========================================================================

# --------------------------------------------------------------------------
# Flop swap
# --------------------------------------------------------------------------
# DFFHQN becomes SDFH and DFFLQN becomes SDFL of the same drive and Vt. Both
# scan flops keep the plain flop's function on QN (QN = !D), and SI reaches
# QN inverted too. swapMaster refuses masters with extra pins, so each flop
# is rebuilt under its own name and the old one removed.
proc scan_master_for {name} {
  if {[regexp {^DFF([HL])QNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> edge drive vt]} {
    return SDF${edge}x${drive}_ASAP7_75t_$vt
  }
  return ""
}

proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  set skipped {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} continue
    set scan_name [scan_master_for $master_name]
    if {$scan_name eq ""} {
      lappend skipped "[$inst getName] ($master_name)"
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach pin {CLK D QN} {
      lappend connections $pin [[$inst findITerm $pin] getNet]
    }
    set module [$inst getModule]
    $inst rename ${name}_plain
    set scan_inst [odb::dbInst_create $block [$db findMaster $scan_name] $name]
    foreach {pin net} $connections {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
  }
  if {[llength $skipped]} {
    puts "ERROR: flops without a scan twin: [lrange $skipped 0 9]"
    exit 1
  }
  puts "scan: $swapped flops swapped to scan flops"
  return $swapped
}

proc scan_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Split items {inst x y} into count groups of sizes that differ by one at most
proc split_even {items count} {
  set groups {}
  set total [llength $items]
  set start 0
  for {set i 0} {$i < $count} {incr i} {
    set end [expr {($total * ($i + 1)) / $count}]
    lappend groups [lrange $items $start [expr {$end - 1}]]
    set start $end
  }
  return $groups
}

# Flops are kept together by clock branch, so that a chain changes branch
# (and needs a lockup latch) as seldom as possible. Inside a branch the
# order is a serpentine over bands of band_um; branches follow each other
# by the position of their centre. The list is then cut into chains of
# equal length.
proc order_scan_chains {chains band_um} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]
  set branches [dict create]
  foreach inst [scan_flops] {
    dict lappend branches [clock_branch $inst] [list $inst {*}[inst_centre $inst]]
  }
  set keyed_branches {}
  dict for {branch items} $branches {
    set sum_x 0
    set sum_y 0
    foreach item $items {
      incr sum_x [lindex $item 1]
      incr sum_y [lindex $item 2]
    }
    set count [llength $items]
    set stripe [expr {($sum_x / $count) / (20 * $band)}]
    set along [expr {$stripe % 2 ? -($sum_y / $count) : ($sum_y / $count)}]
    lappend keyed_branches [list $stripe $along $branch]
  }
  set ordered {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keyed_branches]] {
    set keyed {}
    foreach item [dict get $branches [lindex $key 2]] {
      lassign $item inst x y
      set stripe [expr {$y / $band}]
      set along [expr {$stripe % 2 ? -$x : $x}]
      lappend keyed [list $stripe $along $inst]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend ordered [lindex $item 2]
    }
  }
  return [split_even $ordered $chains]
}

# Instance name without the database's escapes before brackets
proc plain_name {inst} {
  return [string map {\\[ [ \\] ]} [$inst getName]]
}

proc net_of {iterm base_name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $base_name]
    $iterm connect $net
  }
  return $net
}

# Removes a net that drives nothing, and its tie or buffer driver, back
# along the driver's input.
proc drop_unloaded_drivers {net} {
  while {$net ne "NULL" && [$net getBTermCount] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        return
      }
      set driver [$iterm getInst]
    }
    set upstream NULL
    if {$driver ne ""} {
      set master [[$driver getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
      }
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set upstream [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

# A chain runs scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]. Each flop
# inverts from SI to QN, so an inverter before scan_out makes a chain of odd
# length non-inverting from end to end.
proc stitch_scan_chains {chains in_port out_port inverter report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set handle [open $report w]
  puts $handle [format "%-6s %7s %-9s %s" chain length inverter "first / last"]
  set lengths {}
  set branch_changes 0
  set index 0
  foreach chain $chains {
    set in_term [$block findBTerm "$in_port\[$index\]"]
    set out_term [$block findBTerm "$out_port\[$index\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
      puts "ERROR: scan port $in_port\[$index\] or $out_port\[$index\] is missing"
      exit 1
    }

    set net [$in_term getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$in_port\[$index\]"]
      $in_term connect $net
    }
    foreach flop $chain {
      [$flop findITerm SI] connect $net
      set net [net_of [$flop findITerm QN] [$flop getName]_qn]
    }

    # scan_out comes tied low from the RTL, through a tie cell and often a
    # buffer. Each cell left without a load is removed, since a buffer
    # that kept driving a net named scan_out[i] would short the port in
    # the written netlist.
    set old_net [$out_term getNet]
    $out_term disconnect
    drop_unloaded_drivers $old_net

    set inverted [expr {[llength $chain] % 2}]
    if {$inverted} {
      set inv [odb::dbInst_create $block [$db findMaster $inverter] scan_out_inv_$index]
      lassign [[lindex $chain end] getLocation] x y
      $inv setLocation $x $y
      $inv setPlacementStatus PLACED
      [$inv findITerm A] connect $net
      set net [odb::dbNet_create $block scan_out_$index]
      [$inv findITerm Y] connect $net
    }
    $out_term connect $net

    set changes 0
    set previous ""
    foreach flop $chain {
      set branch [clock_branch $flop]
      if {$previous ne "" && $branch ne $previous} {
        incr changes
      }
      set previous $branch
    }
    incr branch_changes $changes
    lappend lengths [llength $chain]
    puts $handle [format "%-6d %7d %-9s %s / %s" $index [llength $chain] \
      [expr {$inverted ? "yes" : "no"}] [plain_name [lindex $chain 0]] [plain_name [lindex $chain end]]]
    incr index
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  puts $handle "chains $index, flops [tcl::mathop::+ {*}$lengths], length $shortest to $longest, clock branch changes $branch_changes"
  close $handle
  puts "scan: $index chains, [tcl::mathop::+ {*}$lengths] flops, length $shortest to $longest, clock branch changes $branch_changes"
}

# --------------------------------------------------------------------------
# Lockup latches, after the clock tree
# --------------------------------------------------------------------------
# The clock branch of a flop is the clock gate that drives it, found by
# walking back through the tree's buffers and inverters, or the clock port.
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return [$inst getName]
    }
    set input_net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input_net [$iterm getNet]
      }
    }
    set net $input_net
  }
  return ""
}

# The SI pin that a chain net reaches, directly or through the buffers
# that repair put on the flop's output
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst getFirstOutput] getNet]
    if {$output ne "NULL"} {
      set found [next_scan_input $output]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Where a chain passes from one clock branch to another, a latch that is
# open while the launching clock is low holds the data past the edge.
proc insert_lockup_latches {in_port chains latch report} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set handle [open $report w]
  set added 0
  for {set index 0} {$index < $chains} {incr index} {
    set net [[$block findBTerm "$in_port\[$index\]"] getNet]
    set previous ""
    set walked 0
    while {1} {
      set scan_input [next_scan_input $net]
      if {$scan_input eq ""} break
      set next [$scan_input getInst]
      set net [$scan_input getNet]
      if {$previous ne "" && [clock_branch $previous] ne [clock_branch $next]} {
        set name lockup_${index}_$added
        set lockup [odb::dbInst_create $block [$db findMaster $latch] $name]
        lassign [$next getLocation] x y
        $lockup setLocation $x $y
        $lockup setPlacementStatus PLACED
        [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$next findITerm SI] disconnect
        [$lockup findITerm D] connect $net
        set latched [odb::dbNet_create $block ${name}_q]
        [$lockup findITerm Q] connect $latched
        [$next findITerm SI] connect $latched
        puts $handle "chain $index: [$previous getName] -> [$next getName]"
        incr added
      }
      set previous $next
      set net [[$next findITerm QN] getNet]
      incr walked
    }
    puts $handle "chain $index: $walked flops walked"
  }
  puts $handle "lockup latches $added"
  close $handle
  puts "scan: $added lockup latches"
}
