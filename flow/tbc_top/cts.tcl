# After the clock tree

# Port delays against the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Register trees delayed to the banks' registers
# The banks' registers are the latest core_clk sinks, because the trunk
# reaches the bank pins first and each bank adds its own tree, which its
# timing view gives as a max_clock_tree_path arc. Buffers at the root of
# each tap's tree, after the trunk's own, bring the mean arrival of its
# registers up to the mean over the banks' registers.
proc clock_tree_path { lib_file slew } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set pin_start [string first {pin("core_clk")} $text]
  set arc_start [string first {max_clock_tree_path} $text $pin_start]
  set arc [string range $text $arc_start [expr { $arc_start + 2000 }]]
  set template_start -1
  if { $pin_start >= 0 && $arc_start >= 0 &&
       [regexp {cell_rise\((\w+)\)[^"]*"([^"]+)"} $arc -> template values] } {
    set template_start [string first "lu_table_template($template)" $text]
  }
  set template [string range $text $template_start [expr { $template_start + 500 }]]
  if { $template_start < 0 || ![regexp {index_1\("([^"]+)"\)} $template -> index] } {
    error "no max_clock_tree_path arc on core_clk in $lib_file"
  }
  set index [split $index ,]
  set values [split $values ,]
  for { set i 1 } { $i < [llength $index] - 1 && $slew > [lindex $index $i] } { incr i } {}
  set x0 [lindex $index [expr { $i - 1 }]]
  set x1 [lindex $index $i]
  set y0 [lindex $values [expr { $i - 1 }]]
  set y1 [lindex $values $i]
  expr { $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0) }
}

proc bank_register_arrival {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == tbc_bank" *] -filter "name == core_clk"] {
    set slew [get_property $pin slew_max_rise]
    lappend arrivals [expr { [get_property $pin arrival_max_rise] + [clock_tree_path $::env(BANK_LIB_SLOW) $slew] }]
  }
  expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }
}

# A register is on the south tap when it lies below the lower bank row.
proc tap_arrival { tap } {
  set lower_y [ord::dbu_to_microns [[[[ord::get_db_block] findInst u_bank0] getBBox] yMin]]
  set arrivals {}
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [get_property $cell is_macro] } {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    set south [expr { [ord::dbu_to_microns [lindex [$inst getLocation] 1]] < $lower_y }]
    if { $south == ($tap eq "south") } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }
}

foreach { tap net } { south core_clk_south spine core_clk_registers } {
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
  set location [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation]
  set location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
  set delay_count 0
  while { [set lag [expr { [bank_register_arrival] - [tap_arrival $tap] }]] > $::env(CLOCK_DELAY_STEP) / 2.0 &&
          $delay_count < 40 } {
    insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -location $location \
      -load_pins [get_pins -of_objects [get_nets $net] -filter "direction == input"] \
      -buffer_name ${net}_delay -net_name ${net}_delay
    incr delay_count
    estimate_parasitics -placement
  }
  utl::info FLW 973 [format "%s tap delayed by %d buffers, %.1f ps ahead of the banks' registers on average." \
    $tap $delay_count $lag]
}

# fabric_clk tree delayed to the core tree's insertion
# In shift mode one clock drives both trees, and the port budgets count
# from the mean arrival over both. A fabric tree some 200 ps ahead of the
# core tree then misses hold at the L2 outputs and the request inputs, so
# buffers between the fabric_clk pin and its tree bring its mean arrival
# up to the core tree's.
proc mean_arrival { clock } {
  set arrivals {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if { ![get_property [get_cells -of_objects $pin] is_macro] } {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }
}

set pin_box [[lindex [[[ord::get_db_block] findBTerm fabric_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
set delay_count 0
while { [set lag [expr { [mean_arrival core_clk] - [mean_arrival fabric_clk] }]] > $::env(CLOCK_DELAY_STEP) / 2.0 &&
          $delay_count < 40 } {
  insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -net [get_nets fabric_clk] \
    -location [list $pin_x 2.0] -buffer_name fabric_clk_delay -net_name fabric_clk_delay
  incr delay_count
  estimate_parasitics -placement
}
utl::info FLW 971 [format "fabric_clk delayed by %d buffers, %.1f ps behind core_clk on average." $delay_count $lag]

source $::env(TOP_FLOW_DIR)/hold_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::stage_report 4_top_cts
source $::env(TOP_FLOW_DIR)/stage_report.tcl
