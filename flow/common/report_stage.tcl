# Figures of a layout stage after the clock tree, to REPORTS_DIR/STAGE.rpt,
# where STAGE is ::stage_report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc stage_cell_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

# Cells
# Taps and fill are left out. Hold buffers are known by the names that the
# repair gives them.
set counts [dict create logic 0 SL 0 L 0 R 0 hold 0]
set areas [dict create logic 0.0 hold 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [stage_cell_area $master]
  if { [$master isBlock] } {
    dict set areas macro [expr { [dict get $areas macro] + $area }]
    continue
  }
  if { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    continue
  }
  dict incr counts logic
  dict set areas logic [expr { [dict get $areas logic] + $area }]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] } {
    dict incr counts $flavour
  }
  if { [string match $::env(STAGE_REPORT_HOLD_BUFFERS) [$inst getName]] } {
    dict incr counts hold
    dict set areas hold [expr { [dict get $areas hold] + $area }]
  }
}

set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set logic [dict get $counts logic]
set lines {}
lappend lines [format "cells            %d (%.1f um2)" $logic [dict get $areas logic]]
foreach { flavour label } { SL SLVT L LVT R RVT } {
  lappend lines [format "%-16s %d (%.1f%% of cells)" $label [dict get $counts $flavour] \
    [expr { 100.0 * [dict get $counts $flavour] / $logic }]]
}
lappend lines [format "hold buffers     %d (%.1f um2, %.1f%% of cell area)" [dict get $counts hold] \
  [dict get $areas hold] [expr { 100.0 * [dict get $areas hold] / [dict get $areas logic] }]]
lappend lines [format "utilization      %.1f%% of the core (cells and macros)" \
  [expr { 100.0 * ([dict get $areas logic] + [dict get $areas macro]) / $core_area }]]

# Timing
foreach { label side scene } { setup -max slow hold -min fast } {
  lappend lines [format "%-16s worst %.1f ps, TNS %.1f ps (%s)" $label [worst_slack $side -scene $scene] \
    [total_negative_slack $side -scene $scene] $scene]
}

# Clock tree, SRAM pins included
foreach scene { slow fast } {
  with_output_to_variable text [list report_clock_latency -clock core_clk -scenes $scene]
  if { [regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s+([-0-9.]+)\s+skew} $text -> early late spread] } {
    lappend lines [format "%-16s %.1f to %.1f ps, spread %.1f ps (%s)" "clock latency" $early $late $spread $scene]
  } else {
    lappend lines "clock latency    not found ($scene)"
  }
}

# Insertion delay from the clock pin to the registers, macros left out,
# each register at the middle of its early and late arrival
foreach scene { slow fast } {
  set latencies {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    if { [get_property [get_cells -of_objects $pin] is_macro] } {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $scene $pin]
    if { [regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      lappend latencies [expr { ($early + $late) / 2 }]
    }
  }
  set latencies [lsort -real $latencies]
  lappend lines [format "%-16s mean %.1f ps, %.1f to %.1f ps over %d registers (%s)" "insertion" \
    [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }] [lindex $latencies 0] [lindex $latencies end] \
    [llength $latencies] $scene]
}

set out [open $::env(REPORTS_DIR)/$::stage_report.rpt w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out

set out [open $::env(REPORTS_DIR)/$::stage_report.rpt a]
foreach scene { slow fast } {
  with_output_to_variable text [list report_clock_latency -clock core_clk -scenes $scene]
  puts $out $text
  with_output_to_variable text [list report_clock_skew -clock core_clk -scenes $scene]
  puts $out $text
}
close $out
report_checks -path_delay max -scene slow -group_path_count 10 -format end >> $::env(REPORTS_DIR)/$::stage_report.rpt
report_checks -path_delay max -scene slow -group_path_count 3 -fields {slew cap fanout} >> $::env(REPORTS_DIR)/$::stage_report.rpt
report_checks -path_delay min -scene fast -group_path_count 10 -format end >> $::env(REPORTS_DIR)/$::stage_report.rpt
report_checks -path_delay min -scene fast -group_path_count 3 >> $::env(REPORTS_DIR)/$::stage_report.rpt
