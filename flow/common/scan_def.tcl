# Scan DEF of the stitched segments, and a table of them beside it
#
# A segment runs from its scan-in port to its scan-out port. Single flops
# are FLOATING, so a later reorder may move them, and ordered groups are
# ORDERED. The last flop and the lockup latch behind it are ORDERED as well,
# so the latch stays at the end. Every scan flop shifts SI into QN, so each
# one inverts, and the table gives each segment's parity. For chains
# through blocks, the parity counts the block's segment too.

set design [$block getName]
set ordered_insts [dict create]
dict for { group members } $groups {
  foreach member $members {
    dict set ordered_insts [lindex $member 1] $group
  }
}
proc group_of { inst } {
  upvar ordered_insts ordered_insts
  if { [dict exists $ordered_insts $inst] } {
    return [dict get $ordered_insts $inst]
  }
  return ""
}

if { [info exists through_chains] } {
  # Chains through blocks: each domain's part of a chain is a scan chain of
  # its own, from the block's scan output or the lockup latch before it, and
  # its clock domain is its partition.
  set out [open $::env(SCAN_DEF_FILE) w]
  puts $out "VERSION 5.8 ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN $design ;"
  puts $out ""
  puts $out "SCANCHAINS [tcl::mathop::+ 0 {*}[lmap through_chain $through_chains { llength [lindex $through_chain 4] }]] ;"
  set table_lines {}
  set chain 0
  foreach through_chain $through_chains {
    lassign $through_chain in_name out_name driver block_length parts
    set block_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    set counts [lmap part $parts { llength [lindex $part 1] }]
    set length [expr { $block_length + [tcl::mathop::+ 0 {*}$counts] }]
    set parity [expr { $length % 2 ? "odd" : "even" }]
    puts $out "# chain $chain: $in_name, $block_pin with $block_length flops,\
      [join [lmap part $parts count $counts { format "%d flops on %s" $count [lindex $part 0] }] {, }],\
      $out_name; $length flops, $parity inversions"
    set start "[[$driver getInst] getName] [[$driver getMTerm] getName]"
    set lockups {}
    for { set index 0 } { $index < [llength $parts] } { incr index } {
      lassign [lindex $parts $index] domain order
      set next_lockup [lindex $parts [expr { $index + 1 }] 2]
      set stop [expr { $next_lockup eq "" ? "PIN $out_name" : "[$next_lockup getName] D" }]
      set floating {}
      set ordered [dict create]
      foreach inst $order {
        set group [group_of $inst]
        if { $group ne "" } {
          dict lappend ordered $group [$inst getName]
        } else {
          lappend floating [$inst getName]
        }
      }
      puts $out "  - ${design}_chain_${chain}_$domain"
      puts $out "    + PARTITION $domain"
      puts $out "    + COMMONSCANPINS ( IN SI ) ( OUT QN )"
      puts $out "    + START $start"
      if { [llength $floating] } {
        puts $out "    + FLOATING"
        foreach name $floating {
          puts $out "      $name"
        }
      }
      dict for { group names } $ordered {
        puts $out "    + ORDERED"
        foreach name $names {
          puts $out "      $name"
        }
      }
      puts $out "    + STOP $stop ;"
      if { $next_lockup ne "" } {
        set start "[$next_lockup getName] Q"
        lappend lockups [$next_lockup getName]
      }
    }
    set block_parity [expr { $block_length % 2 ? "odd" : "even" }]
    lappend table_lines [join [list $chain $in_name $out_name $block_pin $block_length $block_parity \
      [join $counts +] [expr { [llength $lockups] ? [join $lockups ,] : "-" }] $length $parity \
      [[lindex $parts 0 1 0] getName] [[lindex $parts end 1 end] getName]] \t]
    incr chain
  }
  puts $out "END SCANCHAINS"
  puts $out ""
  puts $out "END DESIGN"
  close $out

  set table [open [file rootname $::env(SCAN_DEF_FILE)].txt w]
  puts $table [join {chain scan_in scan_out block_segment block_flops block_inversions flops_here lockups length inversions first_flop last_flop} \t]
  foreach line $table_lines {
    puts $table $line
  }
  close $table
  utl::info FLW 969 "Wrote $::env(SCAN_DEF_FILE) with [llength $through_chains] scan chains."
} else {
  set out [open $::env(SCAN_DEF_FILE) w]
  puts $out "VERSION 5.8 ;"
  puts $out "DIVIDERCHAR \"/\" ;"
  puts $out "BUSBITCHARS \"\[\]\" ;"
  puts $out "DESIGN $design ;"
  puts $out ""
  puts $out "SCANCHAINS [llength $scan_chains] ;"
  set chain 0
  foreach scan_chain $scan_chains {
    lassign $scan_chain in_name out_name order lockup
    set parity [expr { [llength $order] % 2 ? "odd" : "even" }]
    set last [lindex $order end]
    set tail_group [group_of $last]
    set floating {}
    set ordered [dict create]
    set tail {}
    foreach inst $order {
      set group [group_of $inst]
      if { $inst eq $last || ($group ne "" && $group eq $tail_group) } {
        lappend tail [$inst getName]
      } elseif { $group ne "" } {
        dict lappend ordered $group [$inst getName]
      } else {
        lappend floating [$inst getName]
      }
    }
    puts $out "# segment $chain: $in_name to $out_name, [llength $order] flops, $parity inversions"
    puts $out "  - ${design}_segment_$chain"
    puts $out "    + COMMONSCANPINS ( IN SI ) ( OUT QN )"
    puts $out "    + START PIN $in_name"
    if { [llength $floating] } {
      puts $out "    + FLOATING"
      foreach name $floating {
        puts $out "      $name"
      }
    }
    dict for { group names } $ordered {
      puts $out "    + ORDERED"
      foreach name $names {
        puts $out "      $name"
      }
    }
    puts $out "    + ORDERED"
    foreach name $tail {
      puts $out "      $name"
    }
    puts $out "      [$lockup getName] ( IN D ) ( OUT Q )"
    puts $out "    + STOP PIN $out_name ;"
    incr chain
  }
  puts $out "END SCANCHAINS"
  puts $out ""
  puts $out "END DESIGN"
  close $out

  set table [open [file rootname $::env(SCAN_DEF_FILE)].txt w]
  puts $table [join {segment scan_in scan_out flops inversions first_flop last_flop lockup} \t]
  set chain 0
  foreach scan_chain $scan_chains {
    lassign $scan_chain in_name out_name order lockup
    set parity [expr { [llength $order] % 2 ? "odd" : "even" }]
    puts $table [join [list $chain $in_name $out_name [llength $order] $parity \
      [[lindex $order 0] getName] [[lindex $order end] getName] [$lockup getName]] \t]
    incr chain
  }
  close $table
  utl::info FLW 934 "Wrote $::env(SCAN_DEF_FILE) with [llength $scan_chains] scan segments."
}
