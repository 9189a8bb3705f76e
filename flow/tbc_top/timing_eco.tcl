# Timing ECO on the routed top, against two extractions
#
# The router's extraction reads the core_clk trunk at its 0.16 um width.
# The sign-off's gives those wires the resistance of the minimum width,
# which puts the bank pins and the spine tap about 105 ps later. The routed
# top is timed here on both at once: the flow's slow and fast corners on
# the router's extraction, and the sign-off's three corners on its own
# parasitics. Every edit must leave setup met at every corner, and only the
# nets that the edits touch are routed again.

source $::env(SCRIPTS_DIR)/load.tcl

set hold_margin  $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set skew_limit   $::env(ECO_PORT_SKEW_LIMIT)
set signoff_spef $::env(ECO_SIGNOFF_SPEF_DIR)

# corners
set ::env(CORNERS) {slow fast signoff_slow signoff_typical signoff_fast}
set ::env(SIGNOFF_SLOW_LIB_FILES) $::env(SLOW_LIB_FILES)
set ::env(SIGNOFF_TYPICAL_LIB_FILES) $::env(TYPICAL_LIB_FILES)
set ::env(SIGNOFF_FAST_LIB_FILES) $::env(FAST_LIB_FILES)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set router_spef $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_router.spef
write_spef $router_spef
read_spef -corner slow $router_spef
read_spef -corner fast $router_spef
read_spef -corner signoff_slow $signoff_spef/SS.spef
read_spef -corner signoff_typical $signoff_spef/TT.spef
read_spef -corner signoff_fast $signoff_spef/FF.spef

# The constraints are read once the tree's arrivals are known, so that the
# port budgets count from the mean register arrival, as in the sign-off.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
source $::env(TOP_FLOW_DIR)/hold_cells.tcl
set_dont_use $::env(DONT_USE_CELLS)

proc worst_slack_at { corner side } {
  set worst ""
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 1] {
    set slack [get_property $path slack]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

proc report_slacks { title } {
  puts "$title"
  foreach corner $::env(CORNERS) {
    set setup [worst_slack_at $corner max]
    set hold [worst_slack_at $corner min]
    puts [format "  %-16s setup %8.1f ps  hold %8.1f ps" $corner $setup $hold]
  }
}

# The clock arrival of a register pin at one corner, midway between early
# and late
proc clock_arrival { pin corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set at [string first "(core_clk ^) r " $text]
  if { $at < 0 || [scan [string range $text [expr { $at + 15 }] end] %f:%f early late] != 2 } {
    return ""
  }
  expr { ($early + $late) / 2 }
}

proc port_skew { corner } {
  set registers [dict create]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if { [get_property $cell is_macro] } {
      continue
    }
    set time [clock_arrival $pin $corner]
    if { $time ne "" } {
      dict set registers [get_full_name $cell] $time
    }
  }
  set mean [expr { [tcl::mathop::+ {*}[dict values $registers]] / [dict size $registers] }]
  set ports [get_ports {tp* l2_*}]
  set offsets {}
  foreach cell [concat [get_fanout -from $ports -endpoints_only -only_cells] \
                  [get_fanin -to $ports -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if { [dict exists $registers $name] } {
      lappend offsets [expr { [dict get $registers $name] - $mean }]
    }
  }
  list $mean [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]
}

report_slacks "Before the ECO"

# Fillers make room for the new cells and come back after routing.
remove_fillers
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# South tap
# The port registers sit in the south strip, on the tap beside the root.
# With the trunk read at the minimum width, the spine's registers and the
# banks pull the mean arrival, from which the port budgets count, up to
# 50 ps past them. The tap's buffer is swapped for the first of a list of
# slower cells that brings them back within the limit, so that the strip
# moves no later than it must on the router's extraction, where it already
# sits after the mean. Delay cells after the tap, one at a time, are the
# last resort. Each moves the strip by less than its own delay, because the
# strip's registers are part of the mean.
lassign [port_skew signoff_slow] mean early late
utl::info FLW 990 [format "Port registers on the sign-off's parasitics: %.1f to %.1f ps from the mean of %.1f ps." \
  $early $late $mean]
if { $early < -$skew_limit } {
  set tap_driver [get_cells -of_objects [get_pins -of_objects [get_nets core_clk_south] -filter "direction == output"]]
  set tap_inst [$block findInst [get_full_name $tap_driver]]
  set tap_cell [[$tap_inst getMaster] getName]
  foreach cell $::env(ECO_SOUTH_TAP_CELLS) {
    $tap_inst setDoNotTouch 0
    replace_cell $tap_driver $cell
    $tap_inst setDoNotTouch 1
    lassign [port_skew signoff_slow] mean early late
    utl::info FLW 996 [format "South tap as %s: port registers %.1f to %.1f ps from the mean of %.1f ps." \
      $cell $early $late $mean]
    if { $early >= -$skew_limit } {
      break
    }
  }
  if { $early < -$skew_limit } {
    $tap_inst setDoNotTouch 0
    replace_cell $tap_driver $tap_cell
    $tap_inst setDoNotTouch 1
    set south_net core_clk_south
    for { set count 1 } { $count <= $::env(ECO_SOUTH_DELAY_CELLS) && $early < -$skew_limit } { incr count } {
      set tap [get_pins -of_objects [get_nets $south_net] -filter "direction == input"]
      set location [[$block findInst [get_full_name [get_cells -of_objects [lindex $tap 0]]]] getLocation]
      set buffer [insert_buffer -buffer_cell $::env(CLOCK_DELAY_CELL) -load_pins $tap \
        -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]] \
        -buffer_name core_clk_south_eco -net_name core_clk_south_eco]
      set south_net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
      lassign [port_skew signoff_slow] mean early late
      utl::info FLW 991 [format "South tap delayed by %d cells: port registers %.1f to %.1f ps from the mean of %.1f ps." \
        $count $early $late $mean]
    }
  }
}
report_slacks "After the south tap"

# Slew
# The slew ECO after detailed routing reads the router's extraction. The
# sign-off's gives long signal wires more resistance, and a 188 um wire
# from the spine to the south strip came out over the slew limit on it
# alone. Design repair judges slew at the flow's slow corner only, so that
# corner takes the sign-off's slow parasitics for the repair.
read_spef -corner slow $signoff_spef/SS.spef
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
read_spef -corner slow $router_spef

# Long channel wires
# The wires between the spine and the south strip run about 185 um over
# the channels, which have no rows, so no buffer can split them, and design
# repair leaves their slew over the limit less its margin. The slew there
# is mostly the wire's own, but a stronger driver still takes off up to
# 30 ps. The buffer that drives each such load is swapped for the cell of
# the list that brings its loads under the limit less the margin, or for
# the one that brings them lowest; a swap that lowers nothing is undone.
proc slew_pins { floor } {
  with_output_to_variable text { report_check_types -max_slew -max_count 1000 -digits 3 }
  set pins {}
  set rows 0
  foreach line [split $text "\n"] {
    if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line \
            -> pin limit slew slack] } {
      incr rows
      if { $slew > $floor * $limit } {
        lappend pins $pin $limit
      }
    }
  }
  if { $rows == 0 } {
    utl::error FLW 997 "The slew report has no rows."
  }
  return $pins
}

proc net_slew { net } {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

set floor [expr { 1.0 - $::env(SLEW_MARGIN) / 100.0 }]
set swapped 0
set done [dict create]
foreach { name limit } [slew_pins $floor] {
  set net [get_nets -of_objects [get_pins $name]]
  set net_name [get_full_name $net]
  if { [dict exists $done $net_name] } {
    continue
  }
  dict set done $net_name 1
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    utl::warn FLW 998 "Slew at $name: its net has no single driving pin."
    continue
  }
  set cell [get_cells -of_objects $driver]
  set inst [$block findInst [get_full_name $cell]]
  set master [[$inst getMaster] getName]
  if { [$inst isDoNotTouch] || ![string match BUFx* $master] } {
    utl::warn FLW 998 [format "Slew at %s stays at %.1f ps: its driver %s is %s." \
      $name [net_slew $net] [get_full_name $cell] $master]
    continue
  }
  set start [net_slew $net]
  set best $master
  set best_slew $start
  foreach candidate $::env(ECO_SLEW_DRIVER_CELLS) {
    replace_cell $cell $candidate
    set slew [net_slew $net]
    if { $slew < $best_slew } {
      set best $candidate
      set best_slew $slew
    }
    if { $slew <= $floor * $limit } {
      break
    }
  }
  replace_cell $cell $best
  if { $best ne $master } {
    incr swapped
  }
  utl::info FLW 999 [format "Slew at %s: driver %s from %s to %s, %.1f to %.1f ps." \
    $name [get_full_name $cell] $master $best $start $best_slew]
}
utl::info FLW 989 "Drivers of long wires swapped: $swapped."
report_check_types -max_slew -max_capacitance -violators
report_slacks "After design repair"

# Setup
# A scan path from a bank's last lockup latch, launched on the falling edge,
# is the only kind that misses, on the sign-off's parasitics alone. Cells on
# it are sized and buffered, and the clock tree is left as it is.
repair_timing -setup -setup_margin $setup_margin -sequence {size buffer} -skip_last_gasp \
  {*}$::env(ECO_SETUP_ARGS)
report_slacks "After setup repair"

# Hold
# Each pin that misses hold at some corner gets delay cells right before it,
# one a round, while its setup slack at every corner stays above the margin.
# A cell that breaks that is taken out again, and the pin is listed.
proc pin_or_port { name } {
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  return $pin
}

proc pin_location { pin } {
  set name [get_full_name $pin]
  set block [ord::get_db_block]
  set term [$block findITerm $name]
  if { $term eq "NULL" } {
    set box [[$block findBTerm $name] getBBox]
  } else {
    set box [$term getBBox]
  }
  list [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set hold_cells [dict create]
set refused [dict create]
for { set round 1 } { $round <= $::env(ECO_HOLD_ROUNDS) } { incr round } {
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $hold_margin] {
    set name [get_full_name [get_property $path endpoint]]
    if { ![dict exists $refused $name] && $name ni $ends } {
      lappend ends $name
    }
  }
  if { [llength $ends] == 0 } {
    break
  }
  set added 0
  foreach name $ends {
    set pin [pin_or_port $name]
    set hold [get_property $pin slack_min]
    if { $hold >= $hold_margin } {
      continue
    }
    set need [expr { $hold_margin - $hold }]
    set cell [lindex $::env(ECO_DELAY_STEPS) end-1]
    foreach { candidate delay } $::env(ECO_DELAY_STEPS) {
      if { $delay >= $need } {
        set cell $candidate
        break
      }
    }
    # Lockup latches are dont_touch, so that repair keeps them DLLx1, and
    # are released for the insertion only.
    set term [[ord::get_db_block] findITerm [get_full_name $pin]]
    set inst [expr { $term eq "NULL" ? "NULL" : [$term getInst] }]
    set kept [expr { $inst ne "NULL" && [$inst isDoNotTouch] }]
    if { $kept } {
      $inst setDoNotTouch 0
    }
    set buffer [insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_location $pin] \
                  -buffer_name hold_eco -net_name hold_eco]
    if { $kept } {
      $inst setDoNotTouch 1
    }
    set setup [get_property $pin slack_max]
    if { $setup < $setup_margin } {
      remove_buffers [get_full_name $buffer]
      dict set refused $name [format "%.1f" $hold]
      continue
    }
    dict incr hold_cells $cell
    incr added
  }
  utl::info FLW 992 "Hold round $round: [llength $ends] pins under the margin, $added delay cells."
  if { $added == 0 } {
    break
  }
}
dict for { name hold } $refused {
  utl::warn FLW 993 "Hold at $name stays at $hold ps: another delay cell breaks setup."
}
utl::info FLW 994 "Delay cells added: [dict size $hold_cells] kinds, [tcl::mathop::+ 0 {*}[dict values $hold_cells]] cells."
report_slacks "After hold repair"

# Placement
# Only the new and resized cells move. The others are locked meanwhile and
# get their own status back.
set status [dict create]
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] ||
       [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]] } {
    lappend moved $inst
  } elseif { [$inst isPlaced] } {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for { name placement } $status {
  [$block findInst $name] setPlacementStatus $placement
}
check_placement -verbose

# Routing
# Every net with a pin on a new, resized or moved cell loses its wires and
# is routed again.
set nets [dict create]
foreach inst $moved {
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
utl::info FLW 995 "Timing ECO: [llength $moved] cells new, resized or moved, [dict size $nets] nets to route again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_1_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Timing on the router's new extraction; the sign-off's parasitics are
# those of the layout before the ECO.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $router_spef
read_spef -corner slow $router_spef
read_spef -corner fast $router_spef
report_slacks "After routing, sign-off corners on the parasitics from before the ECO"
file delete $router_spef

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
