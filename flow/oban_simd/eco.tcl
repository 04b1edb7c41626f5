# ==========================================================================
# eco.tcl  oban_simd timing ECO on the routed database
# ==========================================================================

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build final $macros $func_sdc
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use

# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------
# The extracted parasitics of each corner, as sign-off reads them
foreach corner $corner_names {
  read_spef -corner $corner [env_or SIMD_SPEF_[string toupper $corner] $build/final.spef]
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
# Cells that are not changed stay where they are.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
remove_fillers
global_route -start_incremental

set delay_cells [get_lib_cells -quiet */HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
set_dont_use $delay_cells
repair_timing -setup -setup_margin $setup_margin

detailed_placement
global_route -end_incremental
foreach inst $held {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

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
save_stage $build eco
write_def $build/eco.def
write_verilog $build/eco.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_stage $build eco
