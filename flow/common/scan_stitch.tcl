# Scan stitching by location
#
# The scan flops are parted by x into SCAN_CHAINS segments whose lengths
# differ by one flop at most. Each segment is stitched as a serpentine over
# vertical strips, from SCAN_IN_PORT[k], and ends in a lockup latch whose
# buffer drives SCAN_OUT_PORT[k]. The latch is clocked by SCAN_CLOCK_PORT,
# because the segment goes on into the level above. Flops whose names match
# SCAN_ORDERED (group in the first capture, place in the group in the
# second) stay together in that order, and SCAN_EXCLUDE names flops that no
# segment takes.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# A first placement, where the flow has skipped its own because every pin
# is placed. Only tie cells are placed by then.
set movable 0
set placed 0
foreach inst [$block getInsts] {
  if { ![$inst isFixed] && ![[$inst getMaster] isBlock] } {
    incr movable
    incr placed [$inst isPlaced]
  }
}
if { $placed < $movable / 2 } {
  global_placement -density $::env(PLACE_DENSITY) -skip_io
}

proc scan_env { name { default "" } } {
  if { [info exists ::env($name)] } {
    return $::env($name)
  }
  return $default
}
set exclude [scan_env SCAN_EXCLUDE]
set ordered [scan_env SCAN_ORDERED]

proc inst_center { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

# Units of the segments: single flops, and ordered groups
set units {}
set groups [dict create]
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if { $si eq "NULL" || [$si getNet] ne "NULL" } {
    continue
  }
  set name [$inst getName]
  if { $exclude ne "" && [regexp -- $exclude $name] } {
    continue
  }
  if { $ordered ne "" && [regexp -- $ordered $name -> group place] } {
    dict lappend groups $group [list $place $inst]
    continue
  }
  lappend units [list {*}[inst_center $inst] [list $inst]]
}
dict for { group members } $groups {
  set insts [lmap member [lsort -integer -index 0 $members] { lindex $member 1 }]
  lappend units [list {*}[inst_center [lindex $insts 0]] $insts]
}

# Segments by x. An ordered group that would overfill a segment goes on to
# the next one, and the nearest single flops of that one fill the gap.
set chains $::env(SCAN_CHAINS)
set flop_count 0
foreach unit $units {
  incr flop_count [llength [lindex $unit 2]]
}
proc target_length { flop_count chains chain } {
  expr { ($flop_count + $chains - 1 - $chain) / $chains }
}
set segments [lrepeat $chains {}]
set lengths [lrepeat $chains 0]
set chain 0
foreach unit [lsort -integer -index 0 $units] {
  set size [llength [lindex $unit 2]]
  while { $chain < $chains - 1 && [lindex $lengths $chain] + $size > [target_length $flop_count $chains $chain] } {
    incr chain
  }
  lset segments $chain [linsert [lindex $segments $chain] end $unit]
  lset lengths $chain [expr { [lindex $lengths $chain] + $size }]
}
for { set chain 0 } { $chain < $chains - 1 } { incr chain } {
  set next [expr { $chain + 1 }]
  while { [lindex $lengths $chain] < [target_length $flop_count $chains $chain] } {
    set moved {}
    foreach unit [lsort -integer -index 0 [lindex $segments $next]] {
      if { [llength [lindex $unit 2]] == 1 } {
        set moved $unit
        break
      }
    }
    if { $moved eq {} } {
      utl::error FLW 930 "Scan segments $chain and $next cannot be balanced."
    }
    set position [lsearch -exact [lindex $segments $next] $moved]
    lset segments $next [lreplace [lindex $segments $next] $position $position]
    lset segments $chain [linsert [lindex $segments $chain] end $moved]
    lset lengths $chain [expr { [lindex $lengths $chain] + 1 }]
    lset lengths $next [expr { [lindex $lengths $next] - 1 }]
  }
}

# Serpentine over an even number of strips, from the strip nearest the
# scan-in pin, running first away from the pin's edge
proc serpentine { units pin_x pin_y die_y_mid strip_width } {
  set xs [lmap unit $units { lindex $unit 0 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [expr { [tcl::mathfunc::max {*}$xs] + 1 }]
  set strips [expr { 2 * max(1, round(($high - $low) / (2.0 * $strip_width))) }]
  set width [expr { double($high - $low) / $strips }]
  set from_west [expr { abs($pin_x - $low) <= abs($pin_x - $high) }]
  set down_first [expr { $pin_y > $die_y_mid }]
  set buckets [lrepeat $strips {}]
  foreach unit $units {
    set strip [expr { min($strips - 1, int(([lindex $unit 0] - $low) / $width)) }]
    if { !$from_west } {
      set strip [expr { $strips - 1 - $strip }]
    }
    lset buckets $strip [linsert [lindex $buckets $strip] end $unit]
  }
  set order {}
  for { set strip 0 } { $strip < $strips } { incr strip } {
    set down [expr { ($strip % 2 == 0) == $down_first }]
    set sorted [lsort -integer -index 1 [expr { $down ? "-decreasing" : "-increasing" }] [lindex $buckets $strip]]
    foreach unit $sorted {
      lappend order {*}[lindex $unit 2]
    }
  }
  return $order
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 931 "The design has no port $name."
  }
  return [$bterm getNet]
}

proc output_net { block inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set die [$block getDieArea]
set die_y_mid [expr { ([$die yMin] + [$die yMax]) / 2 }]
set strip_width [expr { round([scan_env SCAN_STRIP_WIDTH 10] * $dbu) }]
set clock [port_net $block $::env(SCAN_CLOCK_PORT)]
set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
set buffer_master [$db findMaster $::env(SCAN_OUT_BUFFER)]
set scan_chains {}

for { set chain 0 } { $chain < $chains } { incr chain } {
  set in_name "$::env(SCAN_IN_PORT)\[$chain\]"
  set out_name "$::env(SCAN_OUT_PORT)\[$chain\]"
  set in_pin [lindex [[$block findBTerm $in_name] getBPins] 0]
  set in_box [lindex [$in_pin getBoxes] 0]
  set order [serpentine [lindex $segments $chain] [$in_box xMin] [$in_box yMin] $die_y_mid $strip_width]

  set net [port_net $block $in_name]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst QN]
  }

  # The netlist ties the scan output off, and the latch takes its place.
  set out_net [port_net $block $out_name]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      if { ![string match TIE* [[$driver getMaster] getName]] } {
        utl::error FLW 932 "$out_name is driven by [$driver getName], not by a tie cell."
      }
      $iterm disconnect
      odb::dbInst_destroy $driver
    }
  }
  set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_$chain"]
  [$lockup findITerm D] connect $net
  [$lockup findITerm CLK] connect $clock
  $lockup setLocation {*}[[lindex $order end] getLocation]
  $lockup setPlacementStatus PLACED

  # The latch and its port buffer stay as drawn, because repair would size
  # the latch for a functional path to the scan-out port that only shift
  # mode uses. The flow puts no port buffer behind a cell it may not touch,
  # so this one comes from here.
  set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
  [$lockup findITerm Q] connect $latch_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $latch_net
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
  $lockup setDoNotTouch 1
  $buffer setDoNotTouch 1

  lappend scan_chains [list $in_name $out_name $order $lockup]
  utl::info FLW 933 "Scan segment $chain: $in_name, [llength $order] flops, [$lockup getName], $out_name."
}

source $::env(FLOW_COMMON_DIR)/scan_def.tcl
