# After the clock tree

# SRAM clock pins
# Each SRAM gets a buffer of its own, beside the leaf buffer nearest its
# clock pin and fed from the same net, so that it is clocked with the
# registers around it. Hung straight on a tree net, its 25 fF pin slowed
# that whole branch. Gated and inverted branches are never taken.
proc is_repeater { inst } {
  set cell [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]]
  expr { [get_property $cell is_buffer] || [get_property $cell is_inverter] }
}

proc signal_net { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm is${direction}Signal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

set block [ord::get_db_block]
set root [[$block findBTerm core_clk] getNet]
set inverted [dict create $root 0]
set leaf_drivers {}
set nets [list $root]
while { [llength $nets] } {
  set nets [lassign $nets net]
  set leaf 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![[$inst getMaster] isBlock] && [is_repeater $inst] } {
      set output [signal_net $inst Output]
      set inverter [get_property [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]] is_inverter]
      dict set inverted $output [expr { [dict get $inverted $net] ^ $inverter }]
      lappend nets $output
    } else {
      set leaf 1
    }
  }
  set driver [$net getFirstOutput]
  if { $leaf && ![dict get $inverted $net] && $driver ne "NULL" } {
    lappend leaf_drivers [$driver getInst]
  }
}

foreach iterm $::bank_sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 0
  foreach driver $leaf_drivers {
    set input [signal_net $driver Input]
    if { [dict get $inverted $input] } {
      continue
    }
    set box [$driver getBBox]
    set distance [expr { abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) }]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $input
      set best_distance $distance
      set best_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set best_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 951 "No clock tree net in reach of [[$iterm getInst] getName]."
  }
  $iterm connect $best
  set sram [[$iterm getInst] getName]
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [sta::db_to_sta_pin $iterm] \
    -location [list [expr { $best_x / double($dbu) }] [expr { $best_y / double($dbu) }]] \
    -buffer_name ${sram}_clock -net_name ${sram}_clock
  utl::info FLW 952 [format "%s clocked from %s, %.1f um from its leaf buffer." $sram [$best getName] \
    [expr { $best_distance / double($dbu) }]]
}

# Port delays against the tree
set ::clock_tree_built 1
read_sdc $::env(BANK_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::stage_report 4_bank_cts
source $::env(FLOW_COMMON_DIR)/report_stage.tcl
