# Scan-enable tree
#
# The loads of the scan-enable net are split by place, across the longer
# side each time, into groups of at most SCAN_ENABLE_FANOUT, and each group
# gets a buffer at its centre. The level above is built the same way from
# those buffers' inputs, until the driver sees no more than
# SCAN_ENABLE_FANOUT loads. The tree hangs below the port buffer, or below
# the port where it has none.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc lib_cell_is { inst property } {
  get_property [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]] $property
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The loads as they stood before placement, where scan_enable_loads.tcl
# took them, else every pin behind buffers and inverters
set loads_before [dict create]
if { [info exists ::scan_enable_loads] } {
  foreach pin $::scan_enable_loads {
    dict set loads_before $pin 1
  }
}
proc placer_cell { iterm } {
  upvar loads_before loads_before
  set inst [$iterm getInst]
  if { [dict size $loads_before] } {
    return [expr { ![dict exists $loads_before "[$inst getName]/[[$iterm getMTerm] getName]"] }]
  }
  expr { [lib_cell_is $inst is_buffer] || [lib_cell_is $inst is_inverter] }
}

set port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
set enable_net [$port getNet]
set iterms [$enable_net getITerms]
if { [llength $iterms] == 1 && [placer_cell [lindex $iterms 0]] && [lib_cell_is [[lindex $iterms 0] getInst] is_buffer] } {
  set enable_net [output_net [[lindex $iterms 0] getInst]]
}

# Cells of the placer give way, and their loads go back onto one net.
set placer_cells {}
set leaves {}
set nets [list [list $enable_net 0]]
while { [llength $nets] } {
  set nets [lassign $nets entry]
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [placer_cell $iterm] } {
      set inverter [lib_cell_is $inst is_inverter]
      if { !$inverter && ![lib_cell_is $inst is_buffer] } {
        utl::error FLW 940 "[$inst getName] on the scan-enable net is neither a load nor a repeater."
      }
      lappend placer_cells $inst
      lappend nets [list [output_net $inst] [expr { $inverted ^ $inverter }]]
    } elseif { $inverted } {
      utl::error FLW 941 "[$inst getName] reads the scan enable inverted."
    } elseif { $net ne $enable_net } {
      lappend leaves $iterm
    }
  }
}
foreach inst $placer_cells {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
foreach iterm $leaves {
  $iterm connect $enable_net
}

# Groups as full as the fanout allows: each cut parts the loads in the
# ratio of the groups on either side.
proc load_groups { loads fanout } {
  set count [llength $loads]
  set groups [expr { ($count + $fanout - 1) / $fanout }]
  if { $groups <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 0 }]
  set ys [lmap load $loads { lindex $load 1 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                   [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $wide ? 0 : 1 }] $loads]
  set cut [expr { $count * ($groups / 2) / $groups }]
  concat [load_groups [lrange $sorted 0 [expr { $cut - 1 }]] $fanout] \
    [load_groups [lrange $sorted $cut end] $fanout]
}

proc net_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
    }
  }
  return $loads
}

set fanout $::env(SCAN_ENABLE_FANOUT)
set level 0
set buffer_count 0
while { [llength [set loads [net_loads $enable_net]]] > $fanout } {
  incr level
  set groups [load_groups $loads $fanout]
  foreach group $groups {
    set pins [lmap load $group { sta::db_to_sta_pin [lindex $load 2] }]
    set x [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 0 }]] / double([llength $group]) / $dbu }]
    set y [expr { [tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]) / $dbu }]
    insert_buffer -buffer_cell $::env(SCAN_ENABLE_BUFFER) -load_pins $pins -location [list $x $y] \
      -buffer_name scan_enable_l$level -net_name scan_enable_l$level
    incr buffer_count
  }
  utl::info FLW 942 "Scan-enable tree level $level: [llength $groups] buffers for [llength $loads] loads."
}
utl::info FLW 943 "Scan-enable tree: $buffer_count buffers in $level levels below [$enable_net getName],\
  in place of [llength $placer_cells] cells of the placer."
