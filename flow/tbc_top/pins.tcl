# Pins: every wide interface on the south edge, the test pins on the west edge

source [file join [file dirname [info script]] outline.tcl]

# Expands port names and buses into single pins, each bus in ascending bit order.
proc pin_list {names} {
  set pins {}
  foreach name $names {
    set bits {}
    foreach port [get_ports -quiet $name] {
      lappend bits [get_name $port]
    }
    set bits [lsort -dictionary -unique $bits]
    if {[llength $bits] == 0} {
      error "no port $name"
    }
    lappend pins {*}$bits
  }
  return $pins
}

# Places pins from west to east (or south to north) at a step of whole tracks.
proc place_row {pins layer first step edge} {
  set position $first
  foreach pin $pins {
    if {$edge eq "south"} {
      place_pin -pin_name $pin -layer $layer -location [list $position 0] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list 0 $position] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

# track grids of the pin layers, in microns
set block [ord::get_db_block]
set south_layer $::env(TOP_SOUTH_PIN_LAYER)
set west_layer $::env(TOP_WEST_PIN_LAYER)
set south_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $south_layer]]
set south_offset [ord::dbu_to_microns [lindex [$south_grid getGridX] 0]]
set south_pitch [expr {[ord::dbu_to_microns [lindex [$south_grid getGridX] 1]] - $south_offset}]
set west_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $west_layer]]
set west_offset [ord::dbu_to_microns [lindex [$west_grid getGridY] 0]]
set west_pitch [expr {[ord::dbu_to_microns [lindex [$west_grid getGridY] 1]] - $west_offset}]

proc on_track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# L2 link and clocks in the middle, with core_clk at the centre of the edge
set middle [pin_list {
  l2_req_valid l2_req_data l2_req_credit fabric_clk fabric_rst_n
  core_clk core_rst_n l2_fill_credit l2_fill_valid l2_fill_info l2_fill_data
}]
set middle_step [expr {4 * $south_pitch}]
set centre [on_track [expr {$die_width / 2}] $south_pitch $south_offset]
set middle_west [expr {$centre - [lsearch $middle core_clk] * $middle_step}]
set middle_east [expr {$middle_west + ([llength $middle] - 1) * $middle_step}]
place_row $middle $south_layer $middle_west $middle_step south

# Each traversal port sits under its own bank column, centred on it unless
# that would run into the middle group.
set port_step [expr {6 * $south_pitch}]
set clearance 2.0
for {set port 0} {$port < 4} {incr port} {
  set pins [pin_list [lmap signal {req_valid req_ready req_data rsp_valid rsp_ready rsp_data} {
    string cat tp$port _ $signal
  }]]
  set length [expr {([llength $pins] - 1) * $port_step}]
  set column_west [lindex $bank_x $port]
  set column_east [expr {$column_west + $bank_width}]
  set west [expr {$column_west + ($bank_width - $length) / 2}]
  if {$port == 1 && $west + $length > $middle_west - $clearance} {
    set west [expr {$middle_west - $clearance - $length}]
  }
  if {$port == 2 && $west < $middle_east + $clearance} {
    set west [expr {$middle_east + $clearance}]
  }
  set west [on_track $west $south_pitch $south_offset]
  if {$west < $column_west || $west + $length > $column_east} {
    error "port $port pins run outside the column of u_bank$port"
  }
  place_row $pins $south_layer $west $port_step south
}

# test pins, south to north, centred on the spine
set test [pin_list {
  tck trst_n tms tdi tdo test_mode scan_en scan_in scan_out
}]
set test_step [expr {10 * $west_pitch}]
set spine_centre [expr {$lower_y + $bank_height + $spine / 2}]
set test_south [on_track [expr {$spine_centre - ([llength $test] - 1) * $test_step / 2}] $west_pitch $west_offset]
place_row $test $west_layer $test_south $test_step west

if {![all_pins_placed]} {
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend unplaced [$bterm getName]
    }
  }
  error "ports without a place: $unplaced"
}
