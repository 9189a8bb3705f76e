# Core clock trunk, built ahead of the tree builder
#
# Left to itself, the tree builder roots the core_clk tree at the middle of
# its sinks, in the spine. The south strip's registers were then clocked
# from the spine, back across the lower bank row, and each bank pin sat six
# levels down a tree balanced for skew, 230 to 265 ps from the pin. The
# bank pins are the latest sinks, because each bank adds its own tree, so
# they get the shortest path: one buffer at the pin, a wire straight up the
# middle channel, and one buffer at the spine centre for each column of
# banks, whose wire reaches the pins of the lower and the upper bank. With
# one buffer for each half of the spine, the far column's pins also paid
# for the near column's wire. Two more buffers, one at each end of the
# channel wire, are the taps from which the tree builder grows the
# register trees.

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
if { $trunk_master eq "NULL" } {
  error "no cell $::env(CLOCK_TRUNK_BUFFER) for the clock trunk"
}

# Sinks of the core clock
# Bank pins go on the spine halves, registers below the lower bank row on
# the south tap, and every other sink on the spine tap.
set port_net [$block findNet core_clk]
set bank_pins {}
set south_sinks {}
set spine_sinks {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if { [[$inst getMaster] getName] eq "tbc_bank" } {
    lappend bank_pins $iterm
  } elseif { [ord::dbu_to_microns [lindex [$inst getLocation] 1]] < $lower_y } {
    lappend south_sinks $iterm
  } else {
    lappend spine_sinks $iterm
  }
}
if { [llength $bank_pins] != 8 } {
  error "core_clk reaches [llength $bank_pins] bank pins, not 8"
}

# Places
set pin_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set pin_x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
set spine_y [expr { ($lower_y + $bank_height + $upper_y) / 2 }]
set strip_y [expr { $row_bottom + 4 * $y_grid }]

# Buffers and nets
set ::trunk_nets {}
set ::trunk_insts {}

proc trunk_buffer { name x y input output } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)] $name]
  set site 0.054
  set row 0.270
  $inst setLocation [ord::microns_to_dbu [expr { round($x / $site) * $site }]] \
    [ord::microns_to_dbu [expr { 1.080 + round(($y - 1.080) / $row) * $row }]]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [$block findNet $output]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $output]
    $net setSigType CLOCK
    lappend ::trunk_nets $output
  }
  [$inst findITerm Y] connect $net
  lappend ::trunk_insts $name
  return $net
}

# Lockup latches are dont_touch, so that repair keeps them DLLx1, and are
# released for the move only.
proc move_sinks { iterms net } {
  foreach iterm $iterms {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
  }
}

set trunk_net [trunk_buffer clock_trunk_root $pin_x $strip_y $port_net core_clk_trunk]
set south_net [trunk_buffer clock_trunk_south [expr { $pin_x + 3.0 }] $strip_y $trunk_net core_clk_south]
set column_nets {}
foreach column { 0 1 2 3 } {
  lappend column_nets [trunk_buffer clock_trunk_column$column [expr { $pin_x + 3.0 * ($column - 2) }] \
                         $spine_y $trunk_net core_clk_column$column]
}
set registers_net [trunk_buffer clock_trunk_registers [expr { $pin_x + 6.0 }] $spine_y $trunk_net core_clk_registers]
foreach iterm $bank_pins {
  regexp {u_bank([0-7])$} [[$iterm getInst] getName] -> index
  move_sinks [list $iterm] [lindex $column_nets [expr { $index % 4 }]]
}
move_sinks $south_sinks $south_net
move_sinks $spine_sinks $registers_net

# The trunk's cells stay where they are put and as they are. Its wires run
# on the two top signal layers at 0.16 um, the first width above the
# minimum that the layers' width table allows, with a fifth of the
# resistance. The two tap nets are left to the tree builder, whose nets
# would take over their layers.
detailed_placement
foreach name $::trunk_insts {
  [$block findInst $name] setPlacementStatus FIRM
}
global_connect

set held_nets {}
foreach name $::trunk_nets {
  if { $name ni {core_clk_south core_clk_registers} } {
    lappend held_nets $name
  }
}
create_ndr -name CLOCK_TRUNK -width {M6:M7 0.16} -spacing {M6:M7 0.072}
foreach name $held_nets {
  assign_ndr -ndr CLOCK_TRUNK -net $name
}
set_net_routing -layers M6-M7 [get_nets $held_nets]
set_dont_touch [concat $::trunk_insts $held_nets]
utl::info FLW 972 [format "Core clock trunk: %d buffers, %d bank pins, %d south and %d spine sinks." \
  [llength $::trunk_insts] [llength $bank_pins] [llength $south_sinks] [llength $spine_sinks]]

# Trees grow from the two taps, from the other clocks' ports and behind
# every clock gate.
set ::tree_nets {core_clk_south core_clk_registers fabric_clk tck}
set ::gated_nets {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend ::gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
