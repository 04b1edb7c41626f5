# ==========================================================================
# modes.tcl  Mode settings of the top's clock tree and routing stages
# ==========================================================================

# The flow's SDC leaves scan_en and test_mode free (setup.tcl), so that
# placement buffers both like any net. From the clock tree on, test_mode is
# held low again: with it free, the reset synchroniser's test bypass joins
# rst_n to the registers' data pins, a path that only the shift mode uses,
# at a 10 ns clock, and that the functional clock would have repaired
# (-168.3 ps at placement, rst_n to u_book/op_ready_reg). scan_en stays
# free, so that shift paths still get hold repair.
proc hold_test_mode {} {
  set_case_analysis 0 [get_ports test_mode]
}
