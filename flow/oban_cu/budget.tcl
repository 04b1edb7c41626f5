# ==========================================================================
# budget.tcl  Budget timing view of the partition for early top runs
# ==========================================================================

# Until the partition is routed and its own views are written, the top
# times each partition port against its half of the period. A port acts
# as the partition's port buffer, with its delay at the partition's port
# load set to the budget. Run by tclsh.
source flow/oban_cu/setup.tcl
set corner  [env_or BUDGET_CORNER ss]
set lef     [env_or SIMD_LEF $partition_lef]
set target  [env_or BUDGET_LIB $build/simd_early/oban_simd_$corner.lib]

set budget        625
set port_load     5.0
set port_cell     BUFx4_ASAP7_75t_R
set port_library  $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_[dict get $corner_tags $corner]_nldm_220122.lib.gz
set input_slew    20

# --------------------------------------------------------------------------
# Port buffer tables
# --------------------------------------------------------------------------
set handle [open $port_library rb]
zlib push gunzip $handle
set text [read $handle]
close $handle

foreach key {nom_process nom_temperature nom_voltage} {
  regexp "$key : (\[0-9.\]+);" $text -> nominal($key)
}
set start [string first "cell ($port_cell)" $text]
set cell_text [string range $text $start [string first "\n  cell (" $text [expr {$start + 1}]]]
regexp {pin \(A\) \{.*?\n\s+capacitance : ([0-9.]+);} $cell_text -> input_cap
regexp {pin \(Y\) \{.*?max_capacitance : ([0-9.]+);} $cell_text -> max_cap

# One row of each table, at the input slew nearest to input_slew
proc table_row {cell_text name} {
  regexp "$name \\(\[a-z0-9_x\]+\\) \{\\s*index_1 \\(\"(\[^\"\]+)\"\\);\\s*index_2 \\(\"(\[^\"\]+)\"\\);\\s*values \\((\[^)\]+)\\)" \
    $cell_text -> slews loads values
  set slews [split [string map {" " ""} $slews] ,]
  set best 0
  foreach slew $slews {
    if {abs($slew - $::input_slew) < abs([lindex $slews $best] - $::input_slew)} {
      set best [lsearch $slews $slew]
    }
  }
  set rows [regexp -all -inline {"[^"]+"} $values]
  set row [split [string map {" " "" "\"" ""} [lindex $rows $best]] ,]
  return [list [split [string map {" " ""} $loads] ,] $row]
}

proc at_load {loads row load} {
  for {set i 1} {$i < [llength $loads] - 1 && [lindex $loads $i] < $load} {incr i} {}
  set x0 [lindex $loads [expr {$i - 1}]]
  set x1 [lindex $loads $i]
  set y0 [lindex $row [expr {$i - 1}]]
  set y1 [lindex $row $i]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# The slow view carries the late budget: the port settles at the budget.
# The fast view carries the early one: the port may change as soon as its
# buffer allows, since the partition's minimum output delay is zero.
foreach table {cell_rise rise_transition cell_fall fall_transition} {
  lassign [table_row $cell_text $table] loads row
  if {[string match cell_* $table] && $corner eq "ss"} {
    set offset [expr {$budget - [at_load $loads $row $port_load]}]
    set row [lmap value $row {expr {$value + $offset}}]
  }
  set tables($table) [join [lmap value $row {format %.3f $value}] ", "]
}
set load_index [join $loads ", "]

# --------------------------------------------------------------------------
# Ports from the partition's abstract
# --------------------------------------------------------------------------
set handle [open $lef]
set lef_text [read $handle]
close $handle
set ports [dict create]
foreach {match name direction use} [regexp -all -inline \
    {PIN (\S+)\s+DIRECTION (\S+) ;\s+USE (\S+) ;} $lef_text] {
  if {$use ne "SIGNAL" && $use ne "CLOCK"} continue
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend ports $base [list $direction $bit]
  } else {
    dict lappend ports $name [list $direction ""]
  }
}
regexp {SIZE ([0-9.]+) BY ([0-9.]+) ;} $lef_text -> macro_width macro_height

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------
proc timing_table {name template values} {
  return "        $name ($template) {\n          values (\"$values\");\n        }\n"
}

proc output_timing {} {
  set text "      timing () {\n        related_pin : \"clk\";\n        timing_type : rising_edge;\n"
  foreach table {cell_rise rise_transition cell_fall fall_transition} {
    append text [timing_table $table port_load $::tables($table)]
  }
  return "$text      }\n"
}

proc input_timing {} {
  set text ""
  foreach {type value} [list setup_rising $::budget hold_rising 0] {
    append text "      timing () {\n        related_pin : \"clk\";\n        timing_type : $type;\n"
    append text [timing_table rise_constraint scalar $value]
    append text [timing_table fall_constraint scalar $value]
    append text "      }\n"
  }
  return $text
}

proc port_body {direction} {
  if {$direction eq "OUTPUT"} {
    return "      direction : output;\n      max_capacitance : $::max_cap;\n[output_timing]"
  }
  return "      direction : input;\n      capacitance : $::input_cap;\n[input_timing]"
}

file mkdir [file dirname $target]
set handle [open $target w]
puts $handle "library (oban_simd_budget_$corner) {
  delay_model : table_lookup;
  time_unit : \"1ps\";
  voltage_unit : \"1V\";
  current_unit : \"1mA\";
  pulling_resistance_unit : \"1kohm\";
  leakage_power_unit : \"1pW\";
  capacitive_load_unit (1, ff);
  nom_process : $nominal(nom_process);
  nom_temperature : $nominal(nom_temperature);
  nom_voltage : $nominal(nom_voltage);
  default_max_transition : 320;
  lu_table_template (port_load) {
    variable_1 : total_output_net_capacitance;
    index_1 (\"$load_index\");
  }"
set widths {}
dict for {name bits} $ports {
  if {[lindex $bits 0 1] ne ""} {
    lappend widths [llength $bits]
  }
}
foreach width [lsort -integer -unique $widths] {
  puts $handle "  type (bus_$width) {
    base_type : array;
    data_type : bit;
    bit_width : $width;
    bit_from : [expr {$width - 1}];
    bit_to : 0;
    downto : true;
  }"
}
puts $handle "  cell ($partition) {
    area : [format %.3f [expr {$macro_width * $macro_height}]];
    dont_touch : true;
    dont_use : true;
    interface_timing : true;"
dict for {name bits} $ports {
  set direction [lindex $bits 0 0]
  if {$name eq "clk"} {
    puts $handle "    pin (clk) {\n      direction : input;\n      clock : true;\n      capacitance : $input_cap;\n    }"
  } elseif {[lindex $bits 0 1] eq ""} {
    puts $handle "    pin ($name) {\n[port_body $direction]    }"
  } else {
    puts $handle "    bus ($name) {\n      bus_type : bus_[llength $bits];\n[port_body $direction]    }"
  }
}
puts $handle "  }\n}"
close $handle
puts "budget: $target, [dict size $ports] ports, $budget ps each side"
