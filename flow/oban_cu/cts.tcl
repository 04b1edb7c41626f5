# ==========================================================================
# cts.tcl  Clock tree of the top and timing repair
# ==========================================================================

source flow/oban_cu/setup.tcl
source flow/oban_cu/fences.tcl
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
