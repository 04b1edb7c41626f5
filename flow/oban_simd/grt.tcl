# ==========================================================================
# grt.tcl  oban_simd global route and repair on M2 to M5
# ==========================================================================

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build cts $macros $func_sdc
set_wire_models $signal_rc $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use
file mkdir $build/reports

# --------------------------------------------------------------------------
# Scan enable tree
# --------------------------------------------------------------------------
# scan_en is held low in the functional constraints, so no repair has
# buffered its 10,000 SE pins. The case analysis is lifted for one repair
# and set again, as func.sdc has it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
legalize_cells
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------
# With -allow_congestion the router finishes and writes its map, and the
# stage then stops on any overflow, so a congested database never reaches
# detailed routing.
# SIMD_ALLOW_OVERFLOW=1 lets a congested database through to detailed
# routing as a trial; the run record must say so.
proc require_no_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    if {[env_or SIMD_ALLOW_OVERFLOW 0]} {
      puts "WARNING: global route left overflow, see $report"
      return
    }
    save_stage $::build global_route_congested
    puts "ERROR: global route left overflow, see $report"
    exit 1
  }
}

# The tree's root nets carry a double-spacing rule. On congestion the
# router drops those rules two nets a pass and starts over, which did not
# finish in 30 minutes, so they are taken off beforehand.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# At the stock 0.3 the router left 17,697 gcells of overflow on the first
# floorplan and at 0.15 it left 1,713.
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
file delete -force $build/reports/congestion.rpt $build/reports/congestion_repair.rpt
global_route -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose \
  -congestion_iterations [env_or SIMD_CONGESTION_ITERATIONS 50]
require_no_overflow $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_stage $build global_route_first

# --------------------------------------------------------------------------
# Repair on global route parasitics
# --------------------------------------------------------------------------
# The repairs run on the global route's parasitics and only the placement
# that follows them is routed again; with the incremental router open
# during repair_design, its first pass had not ended after 25 minutes.
repair_design
repair_timing -setup -setup_margin $setup_margin

set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $delay_cells

global_route -start_incremental
legalize_cells
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt \
  -allow_congestion -congestion_iterations [env_or SIMD_CONGESTION_ITERATIONS 50]
require_no_overflow $build/reports/congestion_repair.rpt

estimate_parasitics -global_routing
report_clock_skew > $build/reports/global_route_skew.rpt
report_stage $build global_route
save_stage $build global_route
