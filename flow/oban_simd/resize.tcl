# ==========================================================================
# resize.tcl  oban_simd repair and detailed placement
# ==========================================================================

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

open_stage $build scan $macros $func_sdc
set_wire_models $signal_rc $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Electrical repair
# --------------------------------------------------------------------------
repair_design
legalize_cells
estimate_parasitics -placement
report_stage $build repair
save_stage $build repair

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------
# Both corners are loaded, so sizing for setup at SS is held to FF's limits.
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
legalize_cells
check_placement -verbose
estimate_parasitics -placement

report_stage $build place
report_worst_paths $build/reports/place_worst_paths.rpt 30
require_legal_macros $grid_x $grid_y
save_stage $build place
write_def $build/place.def
