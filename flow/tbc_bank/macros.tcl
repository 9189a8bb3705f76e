# Macro walls below the spine band
#
# The fakeram pins are all on the macro's west edge, so the west wall is
# mirrored (MY) and both walls face the logic column between them.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set halo $::env(BANK_MACRO_HALO)

proc find_macro { wrapper } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [regexp "^$wrapper\[./\]u_ram\$" [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 911 "Found [llength $found] macros in wrapper $wrapper, not one."
  }
  return [lindex $found 0]
}

# Origins go on the site grid in x and on the M4 tracks in y, where the
# fakeram pins are drawn.
proc on_grid { value step direction } {
  if { $direction eq "up" } {
    return [expr { $step * ceil($value / $step - 1e-6) }]
  }
  return [expr { $step * floor($value / $step + 1e-6) }]
}

# Places one macro against the west or east side of the core, with its
# foot at or above y_foot, and returns the foot of the next macro up the wall
proc place_in_wall { wrapper side y_foot } {
  set site_width 0.054
  set m4_pitch 0.048
  set halo $::env(BANK_MACRO_HALO)
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set inst [find_macro $wrapper]
  set master [$inst getMaster]
  set width [expr { [$master getWidth] / double($dbu) }]
  set height [expr { [$master getHeight] / double($dbu) }]
  if { $side eq "west" } {
    set x [on_grid [expr { [$core xMin] / double($dbu) + $halo }] $site_width up]
    set orientation MY
  } else {
    set x [on_grid [expr { [$core xMax] / double($dbu) - $halo - $width }] $site_width down]
    set orientation R0
  }
  set y [on_grid $y_foot $m4_pitch up]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  return [expr { $y + $height + 2 * $halo }]
}

# The walls stand on the south edge of the core, so that the depth the
# outline has beyond the macros goes to the spine band, where the port
# registers and the response pool sit.
set wall_foot [expr { [$core yMin] / double($dbu) + $halo }]

# West wall: the low halves of both vertex pairs, then the index data
set y $wall_foot
foreach wrapper { u_vdata2 u_vdata0 u_idata } {
  set y [place_in_wall $wrapper west $y]
}
set band_depth [expr { [$die yMax] / double($dbu) - ($y - 2 * $halo) }]
if { $band_depth < $::env(BANK_BAND_DEPTH) } {
  utl::error FLW 913 [format "The spine band is %.1f um deep, under %s um." $band_depth $::env(BANK_BAND_DEPTH)]
}

# East wall: each high half facing its low half, so that a 512-bit read
# meets between them, then the three tag macros near the spine, the first
# level with the top of the index data
foreach { high low } { u_vdata3 u_vdata2 u_vdata1 u_vdata0 } {
  place_in_wall $high east [expr { [[[find_macro $low] getBBox] yMin] / double($dbu) }]
}
set idata_top [expr { [[[find_macro u_idata] getBBox] yMax] / double($dbu) }]
set tag_height [expr { [[[find_macro u_itag] getMaster] getHeight] / double($dbu) }]
set y [expr { $idata_top - 3 * $tag_height - 4 * $halo }]
foreach wrapper { u_vtag1 u_vtag0 u_itag } {
  set y [place_in_wall $wrapper east $y]
}

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    utl::info FLW 912 [format "%-16s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }]]
  }
}
utl::info FLW 914 [format "Spine band %.1f um deep." $band_depth]
