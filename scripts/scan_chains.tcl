#!/usr/bin/env tclsh
# Expected scan chains of one level from its scan DEF and final netlist
# usage: scan_chains.tcl OUT.svh DEF NETLIST ?BLOCK_DEF BLOCK_NETLIST ...?

proc fail { message } {
  puts stderr "scan_chains: $message"
  exit 1
}

proc read_text { path } {
  if { [catch { open $path r } channel] } {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# DEF names escape brackets and the netlist escapes whole names; both are
# compared without the escapes.
proc plain_name { name } {
  return [string map { "\\" "" } $name]
}

# instance -> cell of the one module in a netlist
proc read_netlist { path } {
  set text [read_text $path]
  set designs {}
  set cells [dict create]
  foreach line [split $text "\n"] {
    if { [regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell name] } {
      if { $cell eq "module" } {
        lappend designs $name
      } else {
        dict set cells [plain_name $name] $cell
      }
    }
  }
  if { [llength $designs] != 1 } {
    fail "$path holds [llength $designs] modules, one expected"
  }
  return [list [lindex $designs 0] $cells]
}

# pin pairs of an element: ( IN pin ) ( OUT pin ) ( BITS n ), any of them
proc read_pins { tokens index_name common_in common_out } {
  upvar $index_name index
  set in $common_in
  set out $common_out
  while { [lindex $tokens $index] eq "(" } {
    set key [lindex $tokens [expr { $index + 1 }]]
    set value [lindex $tokens [expr { $index + 2 }]]
    if { [lindex $tokens [expr { $index + 3 }]] ne ")" } {
      fail "unreadable pin group near [lrange $tokens $index [expr { $index + 3 }]]"
    }
    switch -- $key {
      IN { set in $value }
      OUT { set out $value }
      BITS { }
      default { fail "unknown pin group $key" }
    }
    incr index 4
  }
  return [list $in $out]
}

# SCANCHAINS of a DEF: a list of parts {name start stop elements}, where
# start and stop are {PIN port} or {instance pin} and an element is
# {instance in out}
proc read_scan_def { path } {
  set text [read_text $path]
  regexp -line {^\s*DESIGN\s+(\S+)\s*;} $text -> design
  if { ![info exists design] } {
    fail "$path has no DESIGN statement"
  }
  set first [string first "\nSCANCHAINS " $text]
  set last [string first "\nEND SCANCHAINS" $text]
  if { $first < 0 || $last < $first } {
    fail "$path has no SCANCHAINS section"
  }
  set body [string range $text $first $last]
  if { ![regexp {^\s*SCANCHAINS\s+(\d+)\s*;} $body whole count] } {
    fail "$path: unreadable SCANCHAINS statement"
  }
  set body [string range $body [string length $whole] end]
  regsub -all -line {#.*$} $body "" body
  set body [string map { "(" " ( " ")" " ) " } $body]

  set parts {}
  foreach statement [split $body ";"] {
    set tokens [regexp -all -inline {\S+} $statement]
    if { [llength $tokens] == 0 } {
      continue
    }
    if { [lindex $tokens 0] ne "-" } {
      fail "$path: unreadable statement [lrange $tokens 0 3]"
    }
    set name [lindex $tokens 1]
    set common_in SI
    set common_out Q
    set start {}
    set stop {}
    set elements {}
    set index 2
    while { $index < [llength $tokens] } {
      if { [lindex $tokens $index] ne "+" } {
        fail "$path: chain $name: unexpected [lindex $tokens $index]"
      }
      set keyword [lindex $tokens [expr { $index + 1 }]]
      incr index 2
      switch -- $keyword {
        PARTITION {
          incr index
          if { [lindex $tokens $index] eq "MAXBITS" } {
            incr index 2
          }
        }
        COMMONSCANPINS {
          lassign [read_pins $tokens index $common_in $common_out] common_in common_out
        }
        START - STOP {
          set point [list [plain_name [lindex $tokens $index]] [plain_name [lindex $tokens [expr { $index + 1 }]]]]
          incr index 2
          if { $keyword eq "START" } {
            set start $point
          } else {
            set stop $point
          }
        }
        FLOATING - ORDERED {
          while { $index < [llength $tokens] && [lindex $tokens $index] ne "+" } {
            set instance [plain_name [lindex $tokens $index]]
            incr index
            lassign [read_pins $tokens index $common_in $common_out] in out
            lappend elements [list $instance $in $out]
          }
        }
        default {
          fail "$path: chain $name: unknown keyword $keyword"
        }
      }
    }
    if { $start eq {} || $stop eq {} } {
      fail "$path: chain $name lacks START or STOP"
    }
    lappend parts [list $name $start $stop $elements]
  }
  if { [llength $parts] != $count } {
    fail "$path: SCANCHAINS $count, but [llength $parts] chains read"
  }
  return [list $design $parts]
}

# read every level
if { [llength $argv] < 3 || [llength $argv] % 2 != 1 } {
  fail "usage: scan_chains.tcl OUT.svh DEF NETLIST ?BLOCK_DEF BLOCK_NETLIST ...?"
}
set svh_path [lindex $argv 0]
set levels {}
foreach { def_path netlist_path } [lrange $argv 1 end] {
  lassign [read_scan_def $def_path] design parts
  lassign [read_netlist $netlist_path] netlist_design cells
  if { $design ne $netlist_design } {
    fail "$def_path describes $design, but $netlist_path holds $netlist_design"
  }
  dict set levels $design parts $parts
  dict set levels $design cells $cells
  dict set levels $design files "$def_path $netlist_path"
  lappend designs $design
}
set top [lindex $designs 0]

proc part_ending_at { design point } {
  global levels
  foreach part [dict get $levels $design parts] {
    set stop [lindex $part 2]
    if { [lindex $point 0] eq "PIN" } {
      if { $stop eq $point } {
        return $part
      }
    } elseif { [lindex $stop 0] eq [lindex $point 0] } {
      return $part
    }
  }
  fail "$design: no chain ends at $point"
}

# Walk a chain back from its last part. Returns the chain's first pin and
# its elements in shift order as {instance cell out}. A part that starts at
# a pin of a block instance continues in the block segment that ends at
# that pin, so block elements are named through the instance.
proc walk_back { design part prefix } {
  global levels
  lassign $part name start stop elements
  set cells [dict get $levels $design cells]

  set listed {}
  foreach element $elements {
    lassign $element instance in out
    if { ![dict exists $cells $instance] } {
      fail "$design: element $instance of chain $name is not in the netlist"
    }
    lappend listed [list $prefix$instance [dict get $cells $instance] $out]
  }

  lassign $start instance pin
  if { $instance eq "PIN" } {
    return [list $prefix$pin $listed]
  }
  if { ![dict exists $cells $instance] } {
    fail "$design: chain $name starts at $instance, which is not in the netlist"
  }
  set cell [dict get $cells $instance]

  # into a block segment
  if { [dict exists $levels $cell] } {
    set block_part [part_ending_at $cell [list PIN $pin]]
    lassign [walk_back $cell $block_part $prefix$instance/] head before
    return [list $head [concat $before $listed]]
  }

  # through a lockup element between two parts
  set previous [part_ending_at $design [list $instance]]
  lassign [walk_back $design $previous $prefix] head before
  lappend before [list $prefix$instance $cell $pin]
  return [list $head [concat $before $listed]]
}

# A flop takes one shift cycle and a lockup latch none, and every element
# whose scan output is QN inverts.
set chains {}
foreach part [dict get $levels $top parts] {
  lassign $part name start stop
  if { [lindex $stop 0] ne "PIN" } {
    continue
  }
  set output [lindex $stop 1]
  if { ![regexp {^scan_out\[(\d+)\]$} $output -> index] } {
    fail "$top: chain $name ends at $output, not at a scan_out bit"
  }
  lassign [walk_back $top $part ""] head elements

  set flops 0
  set latches 0
  set inversions 0
  foreach element $elements {
    lassign $element instance cell out
    if { [regexp {^(SDF|DFF)} $cell] } {
      incr flops
    } elseif { [regexp {^DLL} $cell] } {
      incr latches
    } else {
      fail "$top: chain element $instance is a $cell, neither flop nor latch"
    }
    if { $out eq "QN" } {
      incr inversions
    }
  }
  dict set chains $index [list $head $output $flops $latches $inversions]
}

set count [dict size $chains]
for { set index 0 } { $index < $count } { incr index } {
  if { ![dict exists $chains $index] } {
    fail "$top: $count chains, but none ends at scan_out\[$index\]"
  }
}

# table
puts [format "%-5s %-22s %-13s %6s %7s %10s" chain first_pin output flops latches inversions]
for { set index 0 } { $index < $count } { incr index } {
  lassign [dict get $chains $index] head output flops latches inversions
  puts [format "%-5d %-22s %-13s %6d %7d %10d" $index $head $output $flops $latches $inversions]
}

# testbench header
set lengths {}
set inverts {}
for { set index 0 } { $index < $count } { incr index } {
  lassign [dict get $chains $index] head output flops latches inversions
  lappend lengths $flops
  lappend inverts [expr { $inversions % 2 }]
}
set channel [open $svh_path w]
puts $channel "// Generated by scripts/scan_chains.tcl from:"
foreach design $designs {
  foreach path [dict get $levels $design files] {
    puts $channel "//   $path"
  }
}
puts $channel "localparam int CHAINS = $count;"
puts $channel "localparam int CHAIN_FLOPS \[CHAINS\] = '{[join $lengths {, }]};"
puts $channel "localparam bit CHAIN_INVERTS \[CHAINS\] = '{[join $inverts {, }]};"
close $channel
