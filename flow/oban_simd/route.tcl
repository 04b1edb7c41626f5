# ==========================================================================
# route.tcl  oban_simd fill and detailed routing on M2 to M5
# ==========================================================================

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set ::clock_tree_built 1
open_stage $build global_route $macros $func_sdc
set_wire_models $signal_rc $clock_layer
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
apply_dont_use $dont_use

# --------------------------------------------------------------------------
# Fill
# --------------------------------------------------------------------------
# Fill goes in ahead of the router, so that its M1 shapes are routed
# around instead of being checked against finished wires.
# Each Vt needs fill of its own implant (DPL-0050 with the LVT list alone).
set fill_masters {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
save_stage $build route

# A route that leaves violations is no final database. It is kept as
# route_open.odb and .def, to be looked at and streamed for the spacing
# check, and the stage fails.
set violations [detailed_route_num_drvs]
puts "detailed route: $violations violations"
if {$violations > 0} {
  write_db $build/route_open.odb
  write_def $build/route_open.def
  error "the detailed route left $violations violations; its database is $build/route_open.odb"
}

# --------------------------------------------------------------------------
# Final database
# --------------------------------------------------------------------------
# extract_parasitics drops the router's patches, so the database and the
# DEF are written first.
save_stage $build final
write_def $build/final.def
write_verilog $build/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
report_clock_skew > $build/reports/final_skew.rpt
report_clock_skew -hold >> $build/reports/final_skew.rpt
report_stage $build final
