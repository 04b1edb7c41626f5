# ==========================================================================
# views.tcl  oban_simd abstract and timing view of one corner
# ==========================================================================

source flow/oban_simd/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set corner [env_or VIEW_CORNER ss]
set views $build/views
file mkdir $views

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------
read_db $build/eco.odb
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty [macro_view $macro lib]
}

# write_timing_model counts the clock port's driving cell into every arc,
# which makes the view's hold look about 25 ps better than flat timing,
# so the functional constraints are read without set_driving_cell.
set sdc $views/views.sdc
set source_handle [open $func_sdc]
set view_handle [open $sdc w]
foreach line [split [read $source_handle] \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $view_handle $line
  }
}
close $source_handle
close $view_handle

set ::clock_tree_built 1
read_constraints $sdc
read_spef $build/eco.spef

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
write_timing_model -library_name oban_simd_$corner -cell_name $design $views/oban_simd_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef $views/oban_simd.lef
}
lassign [timing_figures] wns tns hold
set handle [open $views/checks_$corner.rpt w]
puts $handle "$corner: wns_ps $wns tns_ps $tns hold_ps $hold"
close $handle
report_checks -path_delay min_max -group_path_count 3 -digits 1 >> $views/checks_$corner.rpt
puts "views: $corner written"
