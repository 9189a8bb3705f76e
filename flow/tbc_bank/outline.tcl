# Bank outline from the area of the scan-swapped netlist

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area { master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }
}

# Each flop is counted as its scan twin, and every segment gains a lockup
# latch, so that the outline holds the netlist as it stands after the swap.
array set scan_twin $::env(SCAN_FLOP_MAP)
set exclude [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "" }]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  if { [regexp {^([^_]+)(_.*)$} [$master getName] -> base flavour] && [info exists scan_twin($base)] &&
       ($exclude eq "" || ![regexp -- $exclude [$inst getName]]) } {
    set master [$db findMaster $scan_twin($base)$flavour]
    incr flop_count
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
}
set lockup_area [master_area [$db findMaster $::env(SCAN_LOCKUP_CELL)]]
set cell_area [expr { $cell_area + $::env(SCAN_CHAINS) * $lockup_area }]

# Width runs along the spine edge. The width is snapped to 8 sites, which
# is also 9 M5 tracks, and the depth to two rows, so that the rails of a
# mirrored copy at the top fall on the same pattern.
set outline_area [expr { ($cell_area + $macro_area) / ($::env(BANK_UTILIZATION) / 100.0) }]
set site_width 0.054
set row_height 0.27
set width_step [expr { 8 * $site_width }]
set depth_step [expr { 2 * $row_height }]
set width [expr { $width_step * round(sqrt($outline_area / $::env(BANK_ASPECT)) / $width_step) }]
set depth [expr { $depth_step * round($outline_area / $width / $depth_step) }]
set margin $::env(BANK_CORE_MARGIN)

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $depth]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $width - $margin }] [expr { $depth - $margin }]]

set utilization [expr { 100.0 * ($cell_area + $macro_area) / ($width * $depth) }]
puts [format "Bank outline: %.3f x %.3f um (%.0f um2), aspect %.3f" $width $depth [expr { $width * $depth }] [expr { $depth / $width }]]
puts [format "Bank outline: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, utilization %.2f%%" \
  $cell_area $flop_count $macro_area $utilization]
