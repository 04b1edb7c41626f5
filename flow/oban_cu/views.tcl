# ==========================================================================
# views.tcl  oban_cu abstract and timing view of one corner
# ==========================================================================

source flow/oban_cu/setup.tcl
source flow/lib/stage.tcl
set_thread_count $threads

set corner   [env_or VIEW_CORNER ss]
set database [env_or VIEW_DB $build/final.odb]
set views    [env_or VIEW_DIR $build/views]
file mkdir $views

# A trial on an earlier stage names its database and sets VIEW_SPEF to
# none where that stage has no parasitics, and VIEW_CLOCK_TREE to ideal
# before the clock tree.
set spef [env_or VIEW_SPEF [file rootname $database].spef]
set tree [env_or VIEW_CLOCK_TREE propagated]
if {$tree ni {propagated ideal}} {
  error "VIEW_CLOCK_TREE must be propagated or ideal, not '$tree'"
}

# The partition's timing view of this corner, found as for the other stages
set partition_lib [env_or SIMD_LIB_[string toupper $corner] build/oban_simd/views/oban_simd_$corner.lib]
if {![file exists $partition_lib]} {
  set partition_lib $build/simd_early/oban_simd_$corner.lib
}
if {![file exists $partition_lib]} {
  error "no timing view of $partition at $corner"
}

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------
read_db $database
source $platform_dir/liberty_suppressions.tcl
suppress_message STA 1111
foreach lib [cell_libs $corner] {
  read_liberty $lib
}
foreach macro $timing_macros {
  read_liberty [macro_view $macro lib]
}
read_liberty $partition_lib

# write_timing_model counts the clock port's driving cell into every arc,
# as in the partition's views, so the functional constraints are read
# without set_driving_cell.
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

set ::clock_tree_built [expr {$tree eq "propagated"}]
read_constraints $sdc
if {$spef ne "none"} {
  read_spef $spef
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------
write_timing_model -library_name oban_cu_$corner -cell_name $design $views/oban_cu_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef $views/oban_cu.lef
}

set report $views/checks_$corner.rpt
lassign [timing_figures] wns tns hold
set handle [open $report w]
puts $handle "$corner: wns_ps $wns tns_ps $tns hold_ps $hold"
puts $handle "database $database"
puts $handle "parasitics $spef, clocks $tree"
puts $handle "partition $partition_lib"
close $handle
report_checks -path_delay min_max -group_path_count 3 -digits 1 >> $report
puts "views: $corner written"
