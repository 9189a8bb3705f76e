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
#
# Where SCAN_BLOCK_DEF is set, each chain already runs through a block from
# SCAN_IN_PORT[k], and the netlist joins the block's scan output straight to
# SCAN_OUT_PORT[k]. The flops here then go between the two, in shares that
# make the chains, block segments included, equal to within one flop.
# SCAN_DOMAINS names the clock ports in chain order. Flops of a later domain
# follow a lockup latch clocked by the domain before them, on the chains of
# SCAN_LATE_CHAINS only, and every chain ends on a flop.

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

proc target_length { flop_count chains chain } {
  expr { ($flop_count + $chains - 1 - $chain) / $chains }
}

# Parts of the given sizes, filled in the order of one coordinate. An
# ordered group that would overfill a part goes on to the next one, and the
# nearest single flops of that one fill the gap.
proc fill_parts { units index capacities } {
  set count [llength $capacities]
  set parts [lrepeat $count {}]
  set lengths [lrepeat $count 0]
  set part 0
  foreach unit [lsort -integer -index $index $units] {
    set size [llength [lindex $unit 2]]
    while { $part < $count - 1 && [lindex $lengths $part] + $size > [lindex $capacities $part] } {
      incr part
    }
    lset parts $part [linsert [lindex $parts $part] end $unit]
    lset lengths $part [expr { [lindex $lengths $part] + $size }]
  }
  for { set part 0 } { $part < $count - 1 } { incr part } {
    set next [expr { $part + 1 }]
    while { [lindex $lengths $part] < [lindex $capacities $part] } {
      set moved {}
      foreach unit [lsort -integer -index $index [lindex $parts $next]] {
        if { [llength [lindex $unit 2]] == 1 } {
          set moved $unit
          break
        }
      }
      if { $moved eq {} } {
        utl::error FLW 930 "Scan parts $part and $next cannot be balanced."
      }
      set position [lsearch -exact [lindex $parts $next] $moved]
      lset parts $next [lreplace [lindex $parts $next] $position $position]
      lset parts $part [linsert [lindex $parts $part] end $moved]
      lset lengths $part [expr { [lindex $lengths $part] + 1 }]
      lset lengths $next [expr { [lindex $lengths $next] - 1 }]
    }
  }
  return $parts
}

# Units parted among chain heads {chain x y share} by halving the heads
# along the axis on which they lie furthest apart; gives chain and units
# in turn.
proc bisect { units heads } {
  if { [llength $heads] == 1 } {
    return [list [lindex $heads 0 0] $units]
  }
  set xs [lmap head $heads { lindex $head 1 }]
  set ys [lmap head $heads { lindex $head 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lsort -integer -index [expr { $axis + 1 }] $heads]
  set half [expr { [llength $sorted] / 2 }]
  set low [lrange $sorted 0 [expr { $half - 1 }]]
  set high [lrange $sorted $half end]
  set capacities [list [tcl::mathop::+ 0 {*}[lmap head $low { lindex $head 3 }]] \
                       [tcl::mathop::+ 0 {*}[lmap head $high { lindex $head 3 }]]]
  lassign [fill_parts $units $axis $capacities] low_units high_units
  concat [bisect $low_units $low] [bisect $high_units $high]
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

if { [scan_env SCAN_BLOCK_DEF] eq "" } {
  # Segments by x
  set chains $::env(SCAN_CHAINS)
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 2]]
  }
  set capacities {}
  for { set chain 0 } { $chain < $chains } { incr chain } {
    lappend capacities [target_length $flop_count $chains $chain]
  }
  set segments [fill_parts $units 0 $capacities]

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
} else {
  # Segments inside the blocks, from the block's scan DEF: flops only, by the
  # pin where each segment stops
  set block_lengths [dict create]
  set def_file [open $::env(SCAN_BLOCK_DEF)]
  set count 0
  foreach line [split [read $def_file] "\n"] {
    if { [regexp {^\s*- } $line] } {
      set count 0
    } elseif { [regexp {^\s*\+ STOP PIN (\S+)} $line -> pin] } {
      dict set block_lengths $pin $count
    } elseif { [regexp {^\s+[^\s+#(][^\s(]*\s*$} $line] } {
      incr count
    }
  }
  close $def_file
  if { [dict size $block_lengths] == 0 } {
    utl::error FLW 960 "No scan segments in $::env(SCAN_BLOCK_DEF)."
  }

  # Clock domains, traced from the clock ports through buffers, inverters and
  # clock gates
  set domains [scan_env SCAN_DOMAINS $::env(SCAN_CLOCK_PORT)]
  set domain_of [dict create]
  foreach domain $domains {
    set nets [list [port_net $block $domain]]
    while { [llength $nets] } {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if { [$inst findITerm SI] ne "NULL" } {
          if { [[$iterm getMTerm] getName] eq "CLK" } {
            dict set domain_of $inst $domain
          }
        } elseif { ![$master isBlock] && (![$master isSequential] || [$inst findITerm GCLK] ne "NULL") } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  set domain_units [dict create]
  foreach domain $domains {
    dict set domain_units $domain {}
  }
  foreach unit $units {
    set insts [lindex $unit 2]
    set inst [lindex $insts 0]
    if { ![dict exists $domain_of $inst] } {
      utl::error FLW 961 "Scan flop [$inst getName] is clocked from none of $domains."
    }
    set domain [dict get $domain_of $inst]
    foreach member $insts {
      if { ![dict exists $domain_of $member] || [dict get $domain_of $member] ne $domain } {
        utl::error FLW 962 "Ordered scan group of [$inst getName] spans clock domains."
      }
    }
    dict lappend domain_units $domain $unit
  }

  # Chain heads: the block pins that drive the scan outputs
  set chains $::env(SCAN_CHAINS)
  set heads {}
  set block_total 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set out_name "$::env(SCAN_OUT_PORT)\[$chain\]"
    set driver [[port_net $block $out_name] getFirstOutput]
    if { $driver eq "NULL" || ![[[$driver getInst] getMaster] isBlock] } {
      utl::error FLW 963 "$out_name is not driven by the scan output of a block."
    }
    set pin [[$driver getMTerm] getName]
    if { ![dict exists $block_lengths $pin] } {
      utl::error FLW 964 "No segment of $::env(SCAN_BLOCK_DEF) stops at $pin."
    }
    lassign [$driver getAvgXY] found x y
    lappend heads [list $chain $x $y [dict get $block_lengths $pin] $driver]
    incr block_total [dict get $block_lengths $pin]
  }

  # Shares: every chain, its block segment included, within one flop of the
  # mean. The later domains go to SCAN_LATE_CHAINS, split by x in the order
  # of their heads, and the first domain fills the rest of each share.
  set flop_count 0
  foreach unit $units {
    incr flop_count [llength [lindex $unit 2]]
  }
  set total [expr { $block_total + $flop_count }]
  set first_shares {}
  foreach head $heads {
    lassign $head chain x y block_length
    set share [expr { [target_length $total $chains $chain] - $block_length }]
    if { $share < 0 } {
      utl::error FLW 965 "The block segment of scan chain $chain is longer than the mean chain."
    }
    lappend first_shares $share
  }

  set late_chains [scan_env SCAN_LATE_CHAINS]
  set late_heads [lsort -integer -index 1 [lmap chain $late_chains { lindex $heads $chain }]]
  set chain_units [dict create]
  foreach domain [lrange $domains 1 end] {
    set late_units [dict get $domain_units $domain]
    if { [llength $late_units] == 0 } {
      continue
    }
    if { [llength $late_chains] == 0 } {
      utl::error FLW 966 "Flops of $domain need chains in SCAN_LATE_CHAINS."
    }
    set late_count 0
    foreach unit $late_units {
      incr late_count [llength [lindex $unit 2]]
    }
    set capacities {}
    for { set index 0 } { $index < [llength $late_heads] } { incr index } {
      lappend capacities [target_length $late_count [llength $late_heads] $index]
    }
    foreach head $late_heads part [fill_parts $late_units 0 $capacities] capacity $capacities {
      set chain [lindex $head 0]
      dict set chain_units $chain $domain $part
      lset first_shares $chain [expr { [lindex $first_shares $chain] - $capacity }]
      if { [lindex $first_shares $chain] < 0 } {
        utl::error FLW 967 "Scan chain $chain cannot take $capacity flops of $domain."
      }
    }
  }

  # The first domain's flops are parted by bisection, each cut along the
  # axis on which the remaining heads lie furthest apart.
  set first_heads [lmap head $heads share $first_shares { list {*}[lrange $head 0 2] $share }]
  dict for { chain part } [bisect [dict get $domain_units [lindex $domains 0]] $first_heads] {
    dict set chain_units $chain [lindex $domains 0] $part
  }

  # Clock gate of each flop: its clock followed back to the first clock gate,
  # or to the port. Neighbours in a chain under different gates differ by the
  # gates' skew after the tree, and each such pair needed hold cells on SI,
  # so a chain visits the flops of one gate together.
  proc clock_source { inst } {
    set net [[$inst findITerm CLK] getNet]
    while { [set driver [$net getFirstOutput]] ne "NULL" } {
      set source [$driver getInst]
      if { [$source findITerm GCLK] ne "NULL" } {
        return [$source getName]
      }
      set input NULL
      foreach iterm [$source getITerms] {
        if { [$iterm isInputSignal] } {
          set input $iterm
          break
        }
      }
      if { $input eq "NULL" } {
        return [$source getName]
      }
      set net [$input getNet]
    }
    return [$net getName]
  }

  # Serpentine over the gates' groups by their centres, then over each group
  # from where the one before it ended
  proc gated_order { units pin_x pin_y die_y_mid strip_width } {
    set groups [dict create]
    foreach unit $units {
      dict lappend groups [clock_source [lindex $unit 2 0]] $unit
    }
    set centres {}
    dict for { source members } $groups {
      set x [expr { [tcl::mathop::+ 0 {*}[lmap unit $members { lindex $unit 0 }]] / [llength $members] }]
      set y [expr { [tcl::mathop::+ 0 {*}[lmap unit $members { lindex $unit 1 }]] / [llength $members] }]
      lappend centres [list $x $y [list $source]]
    }
    set order {}
    foreach source [serpentine $centres $pin_x $pin_y $die_y_mid $strip_width] {
      set part [serpentine [dict get $groups $source] $pin_x $pin_y $die_y_mid $strip_width]
      lappend order {*}$part
      lassign [inst_center [lindex $part end]] pin_x pin_y
    }
    return $order
  }

  # Stitching. Each chain runs from its head in placement order, gate by
  # gate and domain by domain, and the scan-out port moves onto the last
  # flop's output.
  set lockup_master [$db findMaster $::env(SCAN_LOCKUP_CELL)]
  set through_chains {}
  foreach head $heads {
    lassign $head chain pin_x pin_y block_length driver
    set in_name "$::env(SCAN_IN_PORT)\[$chain\]"
    set out_name "$::env(SCAN_OUT_PORT)\[$chain\]"
    set out_port [$block findBTerm $out_name]
    set net [$driver getNet]
    $out_port disconnect
    $net rename [regsub -all {[][]} "[[$driver getInst] getName]_[[$driver getMTerm] getName]" _]

    set parts {}
    set previous ""
    foreach domain $domains {
      if { ![dict exists $chain_units $chain $domain] || [llength [dict get $chain_units $chain $domain]] == 0 } {
        continue
      }
      set order [gated_order [dict get $chain_units $chain $domain] $pin_x $pin_y $die_y_mid $strip_width]
      set lockup ""
      if { $previous ne "" } {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$domain"]
        [$lockup findITerm D] connect $net
        [$lockup findITerm CLK] connect [port_net $block $previous]
        set net [odb::dbNet_create $block "scan_lockup_${chain}_${domain}_q"]
        [$lockup findITerm Q] connect $net
        $lockup setLocation {*}[[lindex $order 0] getLocation]
        $lockup setPlacementStatus PLACED
      }
      foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [output_net $block $inst QN]
      }
      lappend parts [list $domain $order $lockup]
      lassign [inst_center [lindex $order end]] pin_x pin_y
      set previous $domain
    }
    $out_port connect $net

    lappend through_chains [list $in_name $out_name $driver $block_length $parts]
    set lengths [lmap part $parts { llength [lindex $part 1] }]
    utl::info FLW 968 "Scan chain $chain: [[$driver getInst] getName]/[[$driver getMTerm] getName]\
      ($block_length flops), then [join [lmap part $parts { format "%d on %s" [llength [lindex $part 1]] [lindex $part 0] }] {, }],\
      [expr { $block_length + [tcl::mathop::+ 0 {*}$lengths] }] flops to $out_name."
  }
}

# supplies of the new latches and buffers
global_connect

source $::env(FLOW_COMMON_DIR)/scan_def.tcl
