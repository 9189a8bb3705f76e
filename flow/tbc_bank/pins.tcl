# Bank pins on the spine edge, in the crossbar's bit order

# Interfaces from west to east, each bus from bit 0 up. The clock and reset
# sit between the response and the miss groups, near the middle of the edge.
set pin_order {
  req_valid req_port req_addr req_tri req_tag req_ready
  rsp_grant rsp_pending rsp_valid rsp_port rsp_data
  core_clk core_rst_n
  miss_valid miss_data miss_credit
  fill_valid fill_beat fill_kind fill_entry fill_gen fill_addr fill_data fill_link_up fill_ready
  cfg_vwindow cfg_inval cfg_inval_busy cfg_hit cfg_miss
  bist_mode bist_start bist_idle bist_done bist_fail
  test_mode scan_en scan_in scan_out
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports of each bus, ordered by bit
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit] } {
    dict lappend buses $bus [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}
set pins {}
foreach bus $pin_order {
  if { ![dict exists $buses $bus] } {
    utl::error FLW 901 "Bank pin order names $bus, which the netlist lacks."
  }
  foreach entry [lsort -integer -index 0 [dict get $buses $bus]] {
    lappend pins [lindex $entry 1]
  }
  dict unset buses $bus
}
if { [dict size $buses] } {
  utl::error FLW 902 "Bank pin order lacks [dict keys $buses]."
}

# Free tracks along the edge. Tracks over the M5 supply straps and their
# spacing are left out, so that every pin has a straight way into the core.
# The grid's offset places the middle of the first strap.
set layer [[ord::get_db_tech] findLayer $::env(BANK_PIN_LAYER)]
set grid [$block findTrackGrid $layer]
set first_track [lindex [$grid getGridX] 0]
set pitch [expr { [lindex [$grid getGridX] 1] - $first_track }]
set strap_start [expr { [$core xMin] + round(($::env(BANK_M5_STRAP_OFFSET) - $::env(BANK_M5_STRAP_WIDTH) / 2) * $dbu) }]
set strap_pitch [expr { round($::env(BANK_M5_STRAP_PITCH) * $dbu) }]
set strap_span [expr { round((2 * $::env(BANK_M5_STRAP_WIDTH) + $::env(BANK_M5_STRAP_SPACING)) * $dbu) }]
set keep_clear [expr { [$layer getSpacing] + [$layer getWidth] / 2 }]
set low [expr { [$core xMin] + round($::env(BANK_PIN_CORNER_GAP) * $dbu) }]
set high [expr { [$core xMax] - round($::env(BANK_PIN_CORNER_GAP) * $dbu) }]
set tracks {}
for { set x $first_track } { $x <= $high } { incr x $pitch } {
  if { $x < $low } {
    continue
  }
  set into_strap [expr { ($x - $strap_start + $keep_clear) % $strap_pitch }]
  if { $into_strap < $strap_span + 2 * $keep_clear } {
    continue
  }
  lappend tracks $x
}
if { [llength $tracks] < [llength $pins] } {
  utl::error FLW 903 "The spine edge has [llength $tracks] free tracks for [llength $pins] pins."
}

# Pins spread evenly over the free tracks
set y [expr { [$die yMax] / double($dbu) }]
set step [expr { double([llength $tracks] - 1) / max(1, [llength $pins] - 1) }]
set index 0
foreach pin $pins {
  set x [lindex $tracks [expr { int(round($index * $step)) }]]
  place_pin -pin_name $pin -layer $::env(BANK_PIN_LAYER) -location [list [expr { $x / double($dbu) }] $y] \
    -force_to_die_boundary
  incr index
}
utl::info FLW 904 "Placed [llength $pins] bank pins on $::env(BANK_PIN_LAYER) along the north edge."
