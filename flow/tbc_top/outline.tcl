# Top outline derived from the bank's LEF outline
#
# Sourced by the hooks, and run by tclsh from config.mk:
#   tclsh outline.tcl BANK_LEF die|core

proc snap_up {value grid} {
  return [format %.3f [expr {ceil($value / $grid - 1e-6) * $grid}]]
}

set main [expr {[info exists ::argv0] && [file normalize $::argv0] eq [file normalize [info script]]}]
if {$main} {
  set bank_lef [lindex $argv 0]
} else {
  set bank_lef $::env(BANK_LEF)
}

# bank outline
set lef_file [open $bank_lef]
set lef_text [read $lef_file]
close $lef_file
if {![regexp {MACRO\s+tbc_bank\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> bank_width bank_height]} {
  error "no tbc_bank outline in $bank_lef"
}

# Bank origins sit on a 0.432 um grid in x, the common multiple of the M5
# track pitch and the site width, so that the banks' M5 pins fall on the
# top's M5 tracks. In y they sit on the row grid.
set x_grid 0.432
set y_grid 0.270

set channel [format %.3f [expr {[snap_up [expr {$bank_width + 8.0}] $x_grid] - $bank_width}]]
if {$channel > 10.0} {
  error "channel of $channel um between banks is over 10 um"
}
set bank_pitch [expr {$bank_width + $channel}]

set side_margin [snap_up 5.0 $x_grid]
set south_strip [snap_up 12.0 $y_grid]
set row_bottom 1.080
set north_margin 5.0

set lower_y $south_strip
set upper_y [snap_up [expr {$lower_y + $bank_height + 60.0}] $y_grid]
set spine [format %.3f [expr {$upper_y - $lower_y - $bank_height}]]

set die_width [format %.3f [expr {2 * $side_margin + 4 * $bank_width + 3 * $channel}]]
set die_height [format %.3f [expr {$upper_y + $bank_height + $north_margin}]]

set core_box [list $side_margin $row_bottom \
  [format %.3f [expr {$die_width - $side_margin}]] [format %.3f [expr {$upper_y + $bank_height}]]]

# bank N sits in column N mod 4 and row N / 4
set bank_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend bank_x [format %.3f [expr {$side_margin + $column * $bank_pitch}]]
}
set bank_y [list $lower_y $upper_y]
set bank_orient {R0 MX}

if {$main} {
  switch [lindex $argv 1] {
    die {puts "0 0 $die_width $die_height"}
    core {puts $core_box}
    default {puts "die $die_width x $die_height, channel $channel, spine $spine"}
  }
}
