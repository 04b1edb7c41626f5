# ==========================================================================
# eco.tcl  Timing ECO on the routed top
# ==========================================================================

source flow/oban_cu/setup.tcl
source flow/oban_cu/fences.tcl
set_thread_count $threads
read_db $build/final.odb
read_cu_libs
set ::clock_tree_built 1
read_cu_sdc
set_upper_layer_rc

# --------------------------------------------------------------------------
# Parasitics from sign-off
# --------------------------------------------------------------------------
foreach corner $corner_names {
  read_spef -corner $corner [format $eco_spef $corner]
}

# --------------------------------------------------------------------------
# Repair in place
# --------------------------------------------------------------------------
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Unchanged cells stay where they are; only new and resized cells move.
set touched {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend touched $inst
  }
}
legalise_cu
foreach inst $touched {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental

detailed_route \
  -bottom_routing_layer $min_layer \
  -top_routing_layer    $max_layer \
  -output_drc           $build/eco_drc.rpt

# A route that leaves violations is no ECO database. It is kept as
# eco_open.odb and .def, to be looked at and streamed for the spacing
# check, and the stage fails.
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $build/eco_open.odb
  write_def $build/eco_open.def
  error "the detailed route left $violations violations; its database is $build/eco_open.odb"
}
filler_placement $fill_cells
global_connect
write_db $build/eco.odb
write_verilog $build/eco.v
