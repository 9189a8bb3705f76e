# Scan check of the placed top (make check-scan-top)
#
# It reads the LEF_FILES, the top's DEF_FILE and the bank's scan DEF in
# BANK_SCAN_DEF, traces every chain through the netlist from its scan_in
# port to its scan_out port, and exits with 1 if any check fails or cannot
# be made.

# Targets of the Minden-TBC specification (Test)
set target_chains 16
set target_balance_pct 2.0
set target_lockup DLLx1
set target_fabric_chains 5
set ordered_pattern {^(.+)\.stage([12])(\$_DFF_P_)?$}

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

# design
foreach name { LEF_FILES DEF_FILE BANK_SCAN_DEF } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check "input $name" 0 "not set"
    finish
  }
}
foreach file [concat $::env(LEF_FILES) [list $::env(DEF_FILE) $::env(BANK_SCAN_DEF)]] {
  if { ![file readable $file] } {
    check "input" 0 "$file cannot be read"
    finish
  }
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]

# Bank segments: flops and last element of each, from the bank's scan DEF
set in [open $::env(BANK_SCAN_DEF)]
set text [read $in]
close $in
set bank_segments [dict create]
if { [regexp {SCANCHAINS\s+\d+\s*;(.*)END SCANCHAINS} $text -> body] } {
  set body [regsub -all -line {#.*$} $body {}]
  foreach chunk [lrange [split [regsub -all {\n\s*- } "\n$body" "\x01"] "\x01"] 1 end] {
    set words [regexp -all -inline {\S+} [string map {; { }} $chunk]]
    set members {}
    set section ""
    set out_pin ""
    for { set i 1 } { $i < [llength $words] } { incr i } {
      set word [lindex $words $i]
      if { $word eq "(" } {
        set i [lsearch -start $i -exact $words ")"]
      } elseif { $word eq "+" } {
        incr i
        set section [lindex $words $i]
        if { $section eq "STOP" && [lindex $words [expr { $i + 1 }]] eq "PIN" } {
          set out_pin [lindex $words [expr { $i + 2 }]]
          incr i 2
        }
      } elseif { $section in { FLOATING ORDERED } } {
        lappend members $word
      }
    }
    if { $out_pin ne "" } {
      dict set bank_segments $out_pin $members
    }
  }
}
check "bank segments" [expr { [dict size $bank_segments] == 2 }] \
  "[dict size $bank_segments] segments in $::env(BANK_SCAN_DEF)"

proc is_repeater { inst } {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_bank { inst } {
  expr { [[$inst getMaster] getName] eq "tbc_bank" }
}

# Clock port that drives a clock pin, back through the tree's buffers,
# inverters and clock gates
proc clock_of { iterm } {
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
    set master [[$inst getMaster] getName]
    if { [string match ICG* $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [is_repeater $inst] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan inputs that a net reaches, straight or through buffers and inverters:
# the SI pin of a scan flop, the D pin of a lockup latch, a bank's scan_in
# pin or a scan_out port
proc scan_sinks { net } {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if { $pin eq "SI" } {
        lappend sinks [list flop $inst]
      } elseif { $pin eq "D" && [string match DLL* [[$inst getMaster] getName]] } {
        lappend sinks [list latch $inst]
      } elseif { [is_bank $inst] && [string match scan_in* $pin] } {
        lappend sinks [list bank $inst $pin]
      } elseif { [is_repeater $inst] } {
        foreach out [$inst getITerms] {
          if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# scan flops at the top
set top_scan_flops 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm SI] ne "NULL" } {
    incr top_scan_flops
  }
}

# Each chain, element by element. An element is a top flop, a lockup latch
# or a bank segment, with the clock that launches from it.
set lengths {}
set chained_top_flops 0
set ordered_pairs 0
set fabric_chains 0
for { set index 0 } { $index < $target_chains } { incr index } {
  set in_pin "scan_in\[$index\]"
  set out_pin "scan_out\[$index\]"
  set problems {}
  set bterm [$block findBTerm $in_pin]
  if { $bterm eq "NULL" || [$bterm getNet] eq "NULL" } {
    check "chain $index" 0 "no port $in_pin"
    continue
  }
  set net [$bterm getNet]
  set elements {}
  set length 0
  set ended ""
  while { $ended eq "" && [llength $elements] < 20000 } {
    set sinks [scan_sinks $net]
    if { [llength $sinks] != 1 } {
      lappend problems "[llength $sinks] scan inputs after [expr { [llength $elements] ? [lindex $elements end 1] : $in_pin }]"
      break
    }
    lassign [lindex $sinks 0] kind object pin
    switch $kind {
      port {
        set ended $object
      }
      flop {
        set name [$object getName]
        lappend elements [list top $name [clock_of [$object findITerm CLK]]]
        incr length
        set output [$object findITerm QN]
        if { $output eq "NULL" } {
          set output [$object findITerm Q]
        }
        set net [$output getNet]
      }
      latch {
        set name [$object getName]
        lappend elements [list lockup $name [clock_of [$object findITerm CLK]] [[$object getMaster] getName]]
        set net [[$object findITerm Q] getNet]
      }
      bank {
        set segment_out [string map {scan_in scan_out} $pin]
        if { ![dict exists $bank_segments $segment_out] } {
          lappend problems "no bank segment ends at $segment_out"
          break
        }
        set members [dict get $bank_segments $segment_out]
        set bank_lockup [lindex $members end]
        lappend elements [list bank "[$object getName]/$pin" core_clk $bank_lockup]
        incr length [expr { [llength $members] - 1 }]
        set net [[$object findITerm $segment_out] getNet]
      }
    }
    if { $net eq "NULL" } {
      lappend problems "chain open after [lindex $elements end 1]"
      break
    }
  }
  if { $ended ne $out_pin } {
    lappend problems "ends at '$ended', not $out_pin"
  }

  # Lockups: a latch clocked by the launching clock wherever the partition
  # or the clock changes. A bank segment ends on its own lockup latch.
  set previous ""
  set lockups 0
  foreach element $elements {
    lassign $element kind name clock extra
    if { $clock eq "" } {
      lappend problems "$name has no clock from a port"
    }
    if { $kind eq "bank" } {
      if { ![string match scan_lockup* $extra] } {
        lappend problems "bank segment at $name does not end on a lockup latch"
      }
      if { $previous ne "" && [lindex $previous 0] ne "lockup" } {
        lappend problems "no lockup latch ahead of $name"
      }
    } elseif { $kind eq "lockup" } {
      incr lockups
      if { ![string match ${target_lockup}_* $extra] } {
        lappend problems "$name is a $extra"
      }
      if { $previous ne "" && [lindex $previous 2] ne $clock } {
        lappend problems "$name is clocked by $clock, the launching element by [lindex $previous 2]"
      }
    } elseif { $previous ne "" && [lindex $previous 0] ne "lockup" && [lindex $previous 0] ne "bank" &&
               [lindex $previous 2] ne $clock } {
      lappend problems "no lockup latch between [lindex $previous 1] ([lindex $previous 2]) and $name ($clock)"
    }
    set previous $element
  }

  # Ordered synchronizer pairs, and no chain ending on a first stage
  set top_flops [lmap element $elements { expr { [lindex $element 0] eq "top" ? [lindex $element 1] : [continue] } }]
  incr chained_top_flops [llength $top_flops]
  for { set i 0 } { $i < [llength $elements] } { incr i } {
    set name [string map {\\ {}} [lindex $elements $i 1]]
    if { [regexp $ordered_pattern $name -> group stage] && $stage == 1 } {
      set next [string map {\\ {}} [lindex $elements [expr { $i + 1 }] 1]]
      if { [regexp $ordered_pattern $next -> next_group next_stage] && $next_group eq $group && $next_stage == 2 } {
        incr ordered_pairs
      } else {
        lappend problems "$name is followed by '$next', not its second stage"
      }
    }
  }

  if { [lsearch -index 2 $elements fabric_clk] >= 0 } {
    incr fabric_chains
  }
  lappend lengths $length
  check "chain $index" [expr { [llength $problems] == 0 }] \
    "$in_pin to $out_pin, $length flops, [llength $top_flops] at the top, $lockups lockups [join [lrange $problems 0 4] {; }]"
}

check "chain count" [expr { [llength $lengths] == $target_chains }] "[llength $lengths] chains traced, the target is $target_chains"
if { [llength $lengths] } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set spread [expr { 100.0 * ($longest - $shortest) / $longest }]
  check "chain balance" [expr { $spread <= $target_balance_pct }] \
    [format "%d to %d flops, %.2f%% (at most %.1f%%)" $shortest $longest $spread $target_balance_pct]
}
check "chain coverage" [expr { $chained_top_flops == $top_scan_flops && $top_scan_flops > 0 }] \
  "$chained_top_flops top flops on chains, $top_scan_flops scan flops at the top"
check "fabric flops" [expr { $fabric_chains >= $target_fabric_chains }] \
  "fabric_clk flops on $fabric_chains chains (at least $target_fabric_chains)"
check "ordered segments" [expr { $ordered_pairs > 0 }] "$ordered_pairs synchronizer pairs kept in order"

finish
