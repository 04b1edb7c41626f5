# ==========================================================================
# place.tcl  Global and detailed placement of the channel logic
# ==========================================================================

source flow/oban_cu/setup.tcl
source flow/oban_cu/fences.tcl
source flow/lib/scan.tcl
source flow/oban_cu/scan.tcl
source flow/oban_cu/pins.tcl
source flow/lib/stage.tcl
set_thread_count $threads
read_db $build/pdn.odb
read_cu_libs
read_cu_sdc

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
set_routing_layers -signal $min_layer-$max_layer -clock $clock_layers
set_wire_models $signal_rc_layers $clock_layer
set_dont_use $dont_use

# --------------------------------------------------------------------------
# Global placement
# --------------------------------------------------------------------------
# The fences keep each unit in its channel during global placement.
global_placement -density $place_density -skip_io
place_cu_pins
global_placement -density $place_density

# --------------------------------------------------------------------------
# Scan order
# --------------------------------------------------------------------------
stitch_cu_chains
remove_fences

# --------------------------------------------------------------------------
# Ports and electrical repair
# --------------------------------------------------------------------------
# The cells are made legal before the repair, so that it sees the wires of
# the final rows, and the later legalisations only place the new buffers.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
legalise_cu
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

write_db $build/global_place.odb

# --------------------------------------------------------------------------
# Legalisation
# --------------------------------------------------------------------------
legalise_cu

# Moving cells off the partitions lengthens their wires, so the electrical
# repair is repeated on the legal placement.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
legalise_cu
check_placement -verbose
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
file mkdir $build/reports
report_worst_paths $build/reports/place_paths.rpt 1000

write_db $build/placed.odb
