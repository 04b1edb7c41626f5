# ==========================================================================
# route.tcl  Detailed routing of the top on M2 to M7
# ==========================================================================
# Fill, detailed route on the global route's guides (grt.tcl), and the
# final database with its DEF, netlist and parasitics. The partitions
# hold M1 to M5 of their area; the top's nets cross them on M6 and M7.

source flow/oban_cu/setup.tcl
source flow/oban_cu/fences.tcl
source flow/oban_cu/modes.tcl
set_thread_count [env_or CU_ROUTE_THREADS 8]
read_db $build/global_route.odb
read_cu_libs
set ::clock_tree_built 1
read_cu_sdc
hold_test_mode

set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_wire_models $signal_rc_layers $clock_layer
set_upper_layer_rc
set_dont_use $dont_use
file mkdir $build/reports

# On a global route with overflow the router would not converge, so it
# stops after a fixed number of passes (1 unless CU_ROUTE_PASSES says
# otherwise); with violations left the stage then fails below. On the
# present floorplan its first pass had reached 80% after 3 h 01 min on 11
# threads (runs/oban_cu_route.rst section 28). The router counts its
# passes from 0.
set route_passes [env_or CU_ROUTE_PASSES 1]

# --------------------------------------------------------------------------
# Fill and detailed route
# --------------------------------------------------------------------------
# Fill goes in ahead of the router, so that its M1 shapes are routed
# around. Each Vt needs fill of its own implant.
set fill_masters {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fill_masters [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

detailed_route \
  -droute_end_iter      [expr {$route_passes - 1}] \
  -output_drc           $build/reports/route_drc.rpt \
  -verbose 1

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
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/final.spef
report_worst_slack -max
report_worst_slack -min
report_tns
