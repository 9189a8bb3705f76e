# check: each feed point of the bump map lies on a strap of its own net

set bump_file [open $::env(TOP_BUMPS)]
set bump_text [read $bump_file]
close $bump_file

set points {}
foreach line [split $bump_text "\n"] {
  if {[regexp {^sources\.(\w+) = \[} $line -> net]} {
    continue
  }
  if {[regexp {\["(\w+)", ([-0-9.]+), ([-0-9.]+)\]} $line -> layer x y]} {
    lappend points [list $net $layer $x $y]
  }
}

set block [ord::get_db_block]
set boxes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend boxes [list $net [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set misses 0
foreach point $points {
  lassign $point net layer x y
  set px [ord::microns_to_dbu $x]
  set py [ord::microns_to_dbu $y]
  set found 0
  foreach box $boxes {
    lassign $box box_net box_layer x0 y0 x1 y1
    if {$box_net eq $net && $box_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
      set found 1
      break
    }
  }
  if {!$found} {
    incr misses
    puts "feed point $net $layer $x $y is on no $net strap"
  }
}
if {[llength $points] == 0 || $misses > 0} {
  error "$misses of [llength $points] feed points in $::env(TOP_BUMPS) miss their straps"
}
puts "feed points: [llength $points], each on a strap of its net"
