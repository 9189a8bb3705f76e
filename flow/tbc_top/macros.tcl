# Bank placement: two rows of four, the upper row mirrored about the x axis

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tbc_bank"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "expected 8 instances of tbc_bank, found [llength $banks]"
}

foreach inst $banks {
  set name [$inst getName]
  if {![regexp {^u_bank([0-7])$} $name -> index]} {
    error "bank instance $name is not one of u_bank0 to u_bank7"
  }
  set column [expr {$index % 4}]
  set row [expr {$index / 4}]
  set x [lindex $bank_x $column]
  set y [lindex $bank_y $row]
  set orient [lindex $bank_orient $row]

  place_macro -macro_name $name -location [list $x $y] -orientation $orient

  # place_macro may move a macro onto the track grid; the outline is already
  # on it, so any move means the grids disagree
  set box [$inst getBBox]
  set placed_x [ord::dbu_to_microns [$box xMin]]
  set placed_y [ord::dbu_to_microns [$box yMin]]
  if {abs($placed_x - $x) > 0.0005 || abs($placed_y - $y) > 0.0005 || [$inst getOrient] ne $orient} {
    error "$name was placed at $placed_x $placed_y [$inst getOrient], not at $x $y $orient"
  }
  $inst setPlacementStatus FIRM
  puts "$name at $x $y $orient"
}

# check: every M5 pin of every bank lies on one of the top's M5 tracks
set m5 [[ord::get_db_tech] findLayer M5]
set grid [$block findTrackGrid $m5]
set first_track [lindex [$grid getGridX] 0]
set track_pitch [expr {[lindex [$grid getGridX] 1] - $first_track}]
set off_track 0
set checked 0
foreach inst $banks {
  foreach iterm [$inst getITerms] {
    foreach geometry [[$iterm getMTerm] getMPins] {
      foreach box [$geometry getGeometry] {
        if {[$box getTechLayer] ne $m5} {
          continue
        }
        # R0 and MX keep the x of a pin
        set centre [expr {[[$inst getBBox] xMin] + ([$box xMin] + [$box xMax]) / 2}]
        incr checked
        if {($centre - $first_track) % $track_pitch != 0} {
          incr off_track
        }
      }
    }
  }
}
if {$checked == 0 || $off_track > 0} {
  error "$off_track of $checked bank pins on M5 lie off the top's M5 tracks"
}
puts "bank pins on M5: $checked, all on the top's tracks"

