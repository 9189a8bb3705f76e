# After detailed routing: slew and capacitance ECO on extracted parasitics
#
# A few long nets through the middle channel come out of detailed routing
# over the slew limit (a 189 um net at 0.329 ns in run top-7), although
# repair on the global route's estimate met it with a 15% margin. The
# routed top is extracted, repaired where it breaks a limit, and only the
# nets that the repair touched are routed again.

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
write_spef $eco_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)

# New and resized cells are legalized, and every net with a pin on a new,
# resized or moved cell loses its wires.
detailed_placement
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] ||
       [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend changed $inst
  }
}
set nets [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets [$net getName] $net
    }
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 980 "Slew ECO: [llength $changed] cells new, resized or moved, [dict size $nets] nets to route again."

if { [llength $changed] > 0 } {
  global_route -end_incremental
  detailed_route {*}$::all_args
} else {
  global_route -end_incremental
}
file delete $eco_spef
