# Cells, threshold-voltage shares, utilization and the worst paths of the
# placed design, to PLACE_REPORT in REPORTS_DIR

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area_of { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

# Taps, end caps and fill are physical only. Every other standard cell is
# counted, and the shares are of those.
set counts [dict create logic 0 physical 0 macro 0 SL 0 L 0 R 0 scan 0 lockup 0 scan_enable 0]
set areas [dict create logic 0.0 physical 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    set kind macro
  } elseif { [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    set kind physical
  } else {
    set kind logic
    if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] } {
      dict incr counts $flavour
    }
    if { [$master findMTerm SI] ne "NULL" } {
      dict incr counts scan
    }
    if { [string match scan_lockup_* [$inst getName]] } {
      dict incr counts lockup
    }
    if { [string match scan_enable_* [$inst getName]] } {
      dict incr counts scan_enable
    }
  }
  dict incr counts $kind
  dict set areas $kind [expr { [dict get $areas $kind] + [area_of $master] }]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [expr { double([$die dx]) * [$die dy] / $dbu / $dbu }]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
set logic [dict get $counts logic]
set lines {}
lappend lines [format "outline          %.3f x %.3f um, %.0f um2" [expr { [$die dx] / double($dbu) }] [expr { [$die dy] / double($dbu) }] $die_area]
lappend lines [format "cells            %d (%.1f um2), and %d physical (%.1f um2)" $logic [dict get $areas logic] \
  [dict get $counts physical] [dict get $areas physical]]
lappend lines [format "macros           %d (%.1f um2)" [dict get $counts macro] [dict get $areas macro]]
lappend lines [format "scan flops       %d, lockup latches %d, scan-enable buffers %d" [dict get $counts scan] \
  [dict get $counts lockup] [dict get $counts scan_enable]]
foreach { flavour label } { SL SLVT L LVT R RVT } {
  lappend lines [format "%-16s %d (%.1f%% of cells)" $label [dict get $counts $flavour] [expr { 100.0 * [dict get $counts $flavour] / $logic }]]
}
set used [expr { [dict get $areas logic] + [dict get $areas macro] }]
lappend lines [format "utilization      %.1f%% of the outline, %.1f%% of the core (cells and macros)" \
  [expr { 100.0 * $used / $die_area }] [expr { 100.0 * $used / $core_area }]]
lappend lines [format "with taps        %.1f%% of the core" [expr { 100.0 * ($used + [dict get $areas physical]) / $core_area }]]

lappend lines [format "setup slack      %.1f ps (worst)" [worst_slack -max]]
lappend lines [format "setup TNS        %.1f ps" [total_negative_slack -max]]

set out [open $::env(REPORTS_DIR)/$::env(PLACE_REPORT) w]
foreach line $lines {
  puts $line
  puts $out $line
}
close $out
report_checks -path_delay max -group_path_count 10 -format end >> $::env(REPORTS_DIR)/$::env(PLACE_REPORT)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $::env(REPORTS_DIR)/$::env(PLACE_REPORT)
