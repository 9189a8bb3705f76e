# After the clock tree

# Port delays against the tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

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
while { [set lag [expr { [mean_arrival core_clk] - [mean_arrival fabric_clk] }]] > $::env(FABRIC_CLOCK_STEP) && $delay_count < 40 } {
  insert_buffer -buffer_cell $::env(FABRIC_CLOCK_DELAY_CELL) -net [get_nets fabric_clk] \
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
