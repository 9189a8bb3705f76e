# Rows only in the south strip and the spine, then taps

source [file join [file dirname [info script]] outline.tcl]

# A halo as wide as the channel removes every row piece between two banks,
# so no cell can be placed in a channel or over a bank.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $channel \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# check: rows lie in the strip or the spine only
set block [ord::get_db_block]
set strip_top [expr {$lower_y - $::env(MACRO_ROWS_HALO_Y)}]
set spine_bottom [expr {$lower_y + $bank_height + $::env(MACRO_ROWS_HALO_Y)}]
set spine_top [expr {$upper_y - $::env(MACRO_ROWS_HALO_Y)}]
set rows_outside 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  set top [ord::dbu_to_microns [$box yMax]]
  set in_strip [expr {$top <= $strip_top + 0.0005}]
  set in_spine [expr {$bottom >= $spine_bottom - 0.0005 && $top <= $spine_top + 0.0005}]
  if {!$in_strip && !$in_spine} {
    incr rows_outside
  }
}
if {$rows_outside > 0} {
  error "$rows_outside rows lie beside or over the banks"
}
puts "rows: [llength [$block getRows]], all in the south strip and the spine"
