# Floorplan and scan check of the placed bank (make check-floorplan-bank)
#
# It reads the LEF_FILES, the placed DEF_FILE, the SCAN_DEF_FILE, the
# flow's settings in SETTINGS_FILE and the sign-off limits in LIMITS_FILE,
# and exits with 1 if any check fails or cannot be made.

# Targets of the Minden-TBC specification (Floorplan, Test)
set target_utilization 54.0
set target_aspect 1.4
set target_halo 2.0
set target_band 20.0
set target_pin_layer M5
set target_chains 2
set target_lockup DLLx1
set west_wall { u_idata u_vdata0 u_vdata2 }
set east_wall { u_itag u_vtag0 u_vtag1 u_vdata1 u_vdata3 }

# Allowed drift: the aspect moves by the snap of the outline to whole rows
# and sites, and placement adds buffers and repairs on top of the netlist
# that set the outline.
set aspect_tolerance 0.02
set utilization_growth 5.0

set passed 0
set failed 0
proc check { name ok detail } {
  global passed failed
  if { $ok } {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc finish {} {
  global passed failed
  puts "$passed passed, $failed failed"
  exit [expr { $failed > 0 }]
}

proc read_settings { file } {
  set settings [dict create]
  set in [open $file]
  foreach line [split [read $in] \n] {
    if { [regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value] } {
      dict set settings $name [string trim $value]
    }
  }
  close $in
  return $settings
}

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    check "setting $name" 0 "missing from the flow's settings"
    return ""
  }
  return [dict get $settings $name]
}

# Inputs
foreach name { LEF_FILES DEF_FILE SCAN_DEF_FILE SETTINGS_FILE LIMITS_FILE } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check inputs 0 "$name is not set"
    finish
  }
}
foreach file [concat $::env(LEF_FILES) $::env(DEF_FILE) $::env(SCAN_DEF_FILE) $::env(SETTINGS_FILE) $::env(LIMITS_FILE)] {
  if { ![file readable $file] } {
    check inputs 0 "$file cannot be read"
    finish
  }
}
set settings [read_settings $::env(SETTINGS_FILE)]
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um { value } {
  global dbu
  expr { double($value) / $dbu }
}

# Utilization and outline
set cell_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [regexp {^([^./]+)[./]u_ram$} [$inst getName] -> wrapper] } {
      dict set macros $wrapper $inst
    }
  } elseif { ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]] } {
    set cell_area [expr { $cell_area + $area }]
  }
}
set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
set utilization [expr { 100.0 * ($cell_area + $macro_area) / $die_area }]
set aspect [expr { double([$die dy]) / [$die dx] }]
check "utilization setting" [expr { [setting BANK_UTILIZATION] == $target_utilization }] \
  "the flow sizes the outline at [setting BANK_UTILIZATION]%, the target is $target_utilization%"
check "aspect setting" [expr { [setting BANK_ASPECT] == $target_aspect }] \
  "the flow's aspect is [setting BANK_ASPECT], the target is $target_aspect"
check "outline aspect" [expr { abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect }] \
  [format "%.3f x %.3f um, depth over width %.3f" [um [$die dx]] [um [$die dy]] $aspect]
check "utilization" [expr { $utilization >= $target_utilization - 0.5 && $utilization <= $target_utilization + $utilization_growth }] \
  [format "cells and macros take %.1f%% of the outline (%.1f and %.1f um2 of %.1f)" $utilization $cell_area $macro_area $die_area]

# Macro walls, orientation and halos
check "halo setting" [expr { [setting BANK_MACRO_HALO] == $target_halo && [setting MACRO_ROWS_HALO_X] == $target_halo &&
                             [setting MACRO_ROWS_HALO_Y] == $target_halo }] \
  "macro halo [setting BANK_MACRO_HALO] um, rows kept [setting MACRO_ROWS_HALO_X] by [setting MACRO_ROWS_HALO_Y] um from macros"
set core_middle [expr { ([$core xMin] + [$core xMax]) / 2 }]
foreach wrapper [concat $west_wall $east_wall] {
  if { ![dict exists $macros $wrapper] } {
    check "macro $wrapper" 0 "no macro in this wrapper"
    continue
  }
  set inst [dict get $macros $wrapper]
  set box [$inst getBBox]
  set west [expr { $wrapper in $west_wall }]
  set orientation [expr { $west ? "MY" : "R0" }]
  set side_ok [expr { $west ? [$box xMax] < $core_middle : [$box xMin] > $core_middle }]
  check "macro $wrapper" [expr { [$inst getOrient] eq $orientation && $side_ok && [$inst isFixed] }] \
    [format "%s at %.3f %.3f, %s wall, %s" [$inst getOrient] [um [$box xMin]] [um [$box yMin]] \
      [expr { $west ? "west" : "east" }] [$inst getPlacementStatus]]
}
foreach { high low } { u_vdata1 u_vdata0 u_vdata3 u_vdata2 } {
  if { [dict exists $macros $high] && [dict exists $macros $low] } {
    set high_y [[[dict get $macros $high] getBBox] yMin]
    set low_y [[[dict get $macros $low] getBBox] yMin]
    check "pair $low $high" [expr { $high_y == $low_y }] "the halves face each other across the logic column"
  }
}
if { [dict exists $macros u_vdata1] } {
  set vdata1_top [[[dict get $macros u_vdata1] getBBox] yMax]
  foreach wrapper { u_itag u_vtag0 u_vtag1 } {
    if { [dict exists $macros $wrapper] } {
      check "tags near the spine $wrapper" [expr { [[[dict get $macros $wrapper] getBBox] yMin] > $vdata1_top }] \
        "above u_vdata1"
    }
  }
}

set macro_top [tcl::mathfunc::max {*}[lmap inst [dict values $macros] { [$inst getBBox] yMax }]]
set band [um [expr { [$die yMax] - $macro_top }]]
check "spine band" [expr { $band >= $target_band }] [format "%.1f um between the macros and the north edge" $band]

set halo [expr { round($target_halo * $dbu) }]
set keep_outs {}
dict for { wrapper inst } $macros {
  set box [$inst getBBox]
  lappend keep_outs [list $wrapper [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
}
set intruders {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out wrapper x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      lappend intruders "[$inst getName] in $wrapper"
    }
  }
}
check "macro keep-outs" [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells within $target_halo um of a macro [lrange $intruders 0 4]"
set row_overlaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keep_out $keep_outs {
    lassign $keep_out wrapper x0 y0 x1 y1
    if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
      incr row_overlaps
    }
  }
}
check "rows clear of macros" [expr { $row_overlaps == 0 }] "$row_overlaps rows reach into a macro's halo"
set close_pairs {}
set walls [lsort [dict keys $macros]]
foreach first $walls {
  foreach second $walls {
    if { [string compare $first $second] >= 0 } {
      continue
    }
    set a [[dict get $macros $first] getBBox]
    set b [[dict get $macros $second] getBBox]
    set gap_x [expr { max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]) }]
    set gap_y [expr { max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]) }]
    if { max($gap_x, $gap_y) < 2 * $halo } {
      lappend close_pairs "$first-$second"
    }
  }
}
check "macro spacing" [expr { [llength $close_pairs] == 0 }] \
  "macros keep two halos apart [expr { [llength $close_pairs] ? "except $close_pairs" : "" }]"
set outside {}
dict for { wrapper inst } $macros {
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax] } {
    lappend outside $wrapper
  }
}
check "macros inside the core" [expr { [llength $outside] == 0 }] "[llength $outside] outside $outside"

# Pins: every signal pin on the north edge, on the pin layer, each bus in
# bit order from west to east
check "pin layer setting" [expr { [setting BANK_PIN_LAYER] eq $target_pin_layer }] \
  "the flow places pins on [setting BANK_PIN_LAYER], the target is $target_pin_layer"
set wrong_side {}
set wrong_layer {}
set buses [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    continue
  }
  incr signal_pins
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 || [[lindex $bpins 0] getPlacementStatus] in { NONE UNPLACED } } {
    lappend wrong_side "[$bterm getName] (unplaced)"
    continue
  }
  foreach box [[lindex $bpins 0] getBoxes] {
    if { [$box yMax] != [$die yMax] } {
      lappend wrong_side [$bterm getName]
    }
    if { [[$box getTechLayer] getName] ne $target_pin_layer } {
      lappend wrong_layer "[$bterm getName] on [[$box getTechLayer] getName]"
    }
    if { [regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> bus bit] } {
      dict lappend buses $bus [list $bit [$box xMin]]
    }
  }
}
check "pin side" [expr { [llength $wrong_side] == 0 }] \
  "[expr { $signal_pins - [llength $wrong_side] }] of $signal_pins pins on the north edge [lrange $wrong_side 0 4]"
check "pin layer" [expr { [llength $wrong_layer] == 0 }] \
  "[expr { $signal_pins - [llength $wrong_layer] }] of $signal_pins pins on $target_pin_layer [lrange $wrong_layer 0 4]"
set unordered {}
dict for { bus bits } $buses {
  set xs [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
  if { $xs ne [lsort -integer -increasing $xs] } {
    lappend unordered $bus
  }
}
check "pin order" [expr { [llength $unordered] == 0 }] \
  "[expr { [dict size $buses] - [llength $unordered] }] of [dict size $buses] buses in bit order [lrange $unordered 0 4]"

# Routing and supply layers
set limits [open $::env(LIMITS_FILE)]
set limits_text [read $limits]
close $limits
if { ![regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits_text -> top_layer] ||
     ![regexp -line {^\s*top_supply_layer\s*=\s*"([^"]+)"} $limits_text -> top_supply_layer] } {
  check "routing limits" 0 "no top_layer or top_supply_layer in $::env(LIMITS_FILE)"
  finish
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check "routing layers" [expr { [setting MAX_ROUTING_LAYER] eq $top_layer && [setting MIN_ROUTING_LAYER] ne "" &&
                               [[$tech findLayer [setting MIN_ROUTING_LAYER]] getRoutingLevel] <= $top_level }] \
  "the flow routes on [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], the limit is $top_layer"
set high_shapes 0
set supply_pin_layers {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if { $layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level } {
        incr high_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in { POWER GROUND } } {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_pin_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_pin_layers [lsort -unique $supply_pin_layers]
check "supply grid layers" [expr { $high_shapes == 0 }] "$high_shapes grid shapes above $top_layer"
check "supply pins" [expr { $supply_pin_layers eq [list $top_supply_layer] }] \
  "supply pins on [join $supply_pin_layers {, }], the limit is $top_supply_layer"

# Scan segments: count and balance as the scan DEF gives them, and each one
# traced through the placed netlist from its scan-in port to its scan-out port
proc read_scan_def { file } {
  set in [open $file]
  set text [read $in]
  close $in
  if { ![regexp {SCANCHAINS\s+(\d+)\s*;(.*)END SCANCHAINS} $text -> count body] } {
    return {}
  }
  set chains {}
  set body [regsub -all -line {#.*$} $body {}]
  foreach chunk [lrange [split [regsub -all {\n\s*- } "\n$body" "\x01"] "\x01"] 1 end] {
    set words [regexp -all -inline {\S+} [string map {; { }} $chunk]]
    set name [lindex $words 0]
    set in_pin ""
    set out_pin ""
    set members {}
    set section ""
    for { set i 1 } { $i < [llength $words] } { incr i } {
      set word [lindex $words $i]
      if { $word eq "(" } {
        set i [lsearch -start $i -exact $words ")"]
      } elseif { $word eq "+" } {
        incr i
        set section [lindex $words $i]
        if { $section in { START STOP } && [lindex $words [expr { $i + 1 }]] eq "PIN" } {
          set [expr { $section eq "START" ? "in_pin" : "out_pin" }] [lindex $words [expr { $i + 2 }]]
          incr i 2
        }
      } elseif { $section in { FLOATING ORDERED } } {
        lappend members $word
      }
    }
    lappend chains [list $name $in_pin $out_pin $members]
  }
  return [list $count $chains]
}

proc is_repeater { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

# Whether the net reaches the pin, or the output port, straight or through
# buffers and inverters. The inverters passed are added to inversions_var.
proc reaches { net target pin inversions_var } {
  upvar $inversions_var inversions
  set nets [list [list $net 0]]
  while { [llength $nets] } {
    set nets [lassign $nets entry]
    lassign $entry net passed
    if { $pin eq "" } {
      foreach bterm [$net getBTerms] {
        if { [$bterm getName] eq $target } {
          incr inversions $passed
          return 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { $pin ne "" && [$inst getName] eq $target && [[$iterm getMTerm] getName] eq $pin } {
        incr inversions $passed
        return 1
      }
      if { [is_repeater $inst] } {
        set inverts [regexp {^INV} [[$inst getMaster] getName]]
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [list [$out getNet] [expr { $passed + $inverts }]]
          }
        }
      }
    }
  }
  return 0
}

check "chain setting" [expr { [setting SCAN_CHAINS] == $target_chains && [string match ${target_lockup}_* [setting SCAN_LOCKUP_CELL]] }] \
  "the flow stitches [setting SCAN_CHAINS] segments ending in [setting SCAN_LOCKUP_CELL]"
set scan_def [read_scan_def $::env(SCAN_DEF_FILE)]
if { $scan_def eq {} } {
  check "scan DEF" 0 "no SCANCHAINS section in $::env(SCAN_DEF_FILE)"
  finish
}
lassign $scan_def declared chains
check "chain count" [expr { $declared == $target_chains && [llength $chains] == $target_chains }] \
  "$declared declared, [llength $chains] written, the target is $target_chains"
set lengths [lmap chain $chains { expr { [llength [lindex $chain 3]] - 1 } }]
check "chain balance" [expr { [llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1 }] \
  "segment lengths $lengths"

set scan_cells 0
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] findMTerm SI] ne "NULL" } {
    incr scan_cells
  } elseif { [regexp {^(DFF|ASYNC_DFF)} $master] } {
    lappend plain_flops [$inst getName]
  }
}
check "scan flops" [expr { [llength $plain_flops] == 0 }] \
  "$scan_cells scan flops, [llength $plain_flops] plain flops [lrange $plain_flops 0 4]"
check "chain coverage" [expr { [tcl::mathop::+ 0 {*}$lengths] == $scan_cells }] \
  "[tcl::mathop::+ 0 {*}$lengths] flops in segments, $scan_cells scan flops in the design"

# The parity of each segment as the scan table beside the DEF records it
set parities [dict create]
set table_file [file rootname $::env(SCAN_DEF_FILE)].txt
if { [file readable $table_file] } {
  set in [open $table_file]
  foreach line [lrange [split [string trim [read $in]] \n] 1 end] {
    set fields [split $line \t]
    dict set parities [lindex $fields 0] [lindex $fields 4]
  }
  close $in
}

# The port that drives a clock pin, back through the tree's buffers,
# inverters and clock gates, so that the check holds before and after the
# clock tree is built
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net ne "NULL" && $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
set index 0
foreach chain $chains {
  lassign $chain name in_pin out_pin members
  set problems {}
  set inversions 0
  set in_bterm [$block findBTerm $in_pin]
  set flops [lrange $members 0 end-1]
  set lockup_name [lindex $members end]
  if { $in_bterm eq "NULL" } {
    lappend problems "no port $in_pin"
  } else {
    set net [$in_bterm getNet]
    foreach member $flops {
      set inst [$block findInst $member]
      if { $inst eq "NULL" || ![reaches $net $member SI inversions] } {
        lappend problems "$member not reached"
        break
      }
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
    set lockup [$block findInst $lockup_name]
    if { [llength $problems] == 0 } {
      if { $lockup eq "NULL" || ![reaches $net $lockup_name D inversions] } {
        lappend problems "lockup $lockup_name not reached"
      } elseif { ![string match ${target_lockup}_* [[$lockup getMaster] getName]] } {
        lappend problems "$lockup_name is a [[$lockup getMaster] getName]"
      } elseif { [clock_port [$lockup findITerm CLK]] ne [setting SCAN_CLOCK_PORT] } {
        lappend problems "$lockup_name is not clocked by [setting SCAN_CLOCK_PORT]"
      } elseif { $out_pin ne "scan_out\[$index\]" || ![reaches [[$lockup findITerm Q] getNet] $out_pin "" inversions] } {
        lappend problems "$lockup_name does not drive scan_out\[$index\]"
      }
    }
  }
  set parity [expr { $inversions % 2 ? "odd" : "even" }]
  if { ![dict exists $parities $index] || [dict get $parities $index] ne $parity } {
    lappend problems "the scan table records [expr { [dict exists $parities $index] ? [dict get $parities $index] : "no" }] inversions"
  }
  check "segment $name" [expr { [llength $problems] == 0 && $in_pin eq "scan_in\[$index\]" }] \
    "$in_pin, [llength $flops] flops, $parity inversions, $lockup_name, $out_pin [join $problems {; }]"
  incr index
}

finish
