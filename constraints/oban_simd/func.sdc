# ==========================================================================
# func.sdc  oban_simd functional mode constraints
# ==========================================================================
# Times in ps, capacitance in fF (the ASAP7 cell libraries' units).

source /opt/signoff/sdc.tcl

# --------------------------------------------------------------------------
# core_clk
# --------------------------------------------------------------------------
set period          1250
set setup_margin    38
set hold_margin     8

create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks core_clk]
set_clock_uncertainty -hold $hold_margin [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# --------------------------------------------------------------------------
# Mode
# --------------------------------------------------------------------------
# Functional mode: scan and test are off. The scan flops' SI checks have no
# condition on SE, so shift paths are still timed for hold here.
set_case_analysis 0 [get_ports scan_en]
# The clock gates' test enable stays low with test_mode.
set_case_analysis 0 [get_ports test_mode]

# --------------------------------------------------------------------------
# Derates
# --------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# fakeram_256x64 has one typical view only, so it gets 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# --------------------------------------------------------------------------
# Port drive and load
# --------------------------------------------------------------------------
set port_driver     BUFx4_ASAP7_75t_R
set port_load       5.0

set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# --------------------------------------------------------------------------
# Port budgets
# --------------------------------------------------------------------------
# Every port is registered on both sides of the boundary, so each side gets
# half the period, counted from the mean clock arrival at the registers.
set outside         [at_mean_arrival core_clk]
set budget          625

# issue
set_input_delay  {*}$outside -max $budget [get_ports {iss_valid iss_op[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {iss_valid iss_op[*]}]
set_output_delay {*}$outside -max $budget [get_ports iss_credit]
set_output_delay {*}$outside -min 0       [get_ports iss_credit]

# write-back from the top
set_input_delay  {*}$outside -max $budget [get_ports {wb_valid wb_xlane wb_wave[*] wb_reg[*] wb_pass[*] wb_data[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {wb_valid wb_xlane wb_wave[*] wb_reg[*] wb_pass[*] wb_data[*]}]
set_output_delay {*}$outside -max $budget [get_ports wb_credit]
set_output_delay {*}$outside -min 0       [get_ports wb_credit]

# store grants from the top
set_input_delay  {*}$outside -max $budget [get_ports so_grant]
set_input_delay  {*}$outside -min 0       [get_ports so_grant]

# streaming reads to the store path and the crossbar
set_output_delay {*}$outside -max $budget [get_ports {so_valid so_data[*] so_mask[*] xo_valid xo_xlane xo_data[*]}]
set_output_delay {*}$outside -min 0       [get_ports {so_valid so_data[*] so_mask[*] xo_valid xo_xlane xo_data[*]}]

# configuration
set_input_delay  {*}$outside -max $budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $budget [get_ports {cfg_rvalid cfg_rdata[*]}]
set_output_delay {*}$outside -min 0       [get_ports {cfg_rvalid cfg_rdata[*]}]

# reset
set_input_delay  {*}$outside -max $budget [get_ports rst_n]
set_input_delay  {*}$outside -min 0       [get_ports rst_n]

# test
set_input_delay  {*}$outside -max $budget [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0       [get_ports {scan_out[*]}]
