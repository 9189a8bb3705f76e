# Cells that placement or repair left on the strip's side of the lower
# bank row join the strip's fence. Legalization then keeps them beside
# their neighbours, where it would otherwise move them to the spine.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set region [$block findRegion south_strip]
set midline [ord::microns_to_dbu [expr {$lower_y + $bank_height / 2}]]
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getRegion] eq "NULL" && ![$inst isFixed] && ![[$inst getMaster] isBlock] &&
      [lindex [$inst getLocation] 1] < $midline} {
    $region addInst $inst
    incr joined
  }
}
puts "south strip: $joined cells joined, [llength [$region getRegionInsts]] in all"
