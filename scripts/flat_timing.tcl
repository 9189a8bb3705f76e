# Flat timing of tbc_top with every bank netlist in place, one mode and one corner

set failed 0
proc check { name ok detail } {
  global failed report_base
  if { $ok } {
    set line "PASS $name: $detail"
  } else {
    set line "FAIL $name: $detail"
    incr failed
  }
  puts $line
  if { [info exists report_base] } {
    set file [open $report_base.checks a]
    puts $file $line
    close $file
  }
}

proc finish {} {
  global failed
  puts "flat timing: $failed failed"
  exit [expr { $failed > 0 }]
}

proc first { items } {
  if { [llength $items] == 0 } {
    return ""
  }
  if { [llength $items] > 4 } {
    return " ([join [lrange $items 0 3] {, }] and [expr { [llength $items] - 4 }] more)"
  }
  return " ([join $items {, }])"
}

# Inputs
foreach name { FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_LIBS FLAT_REPORTS FLAT_THREADS FLAT_ARRIVAL_LIMIT
               FLAT_PORT_SKEW_LIMIT TOP_NETLIST TOP_SPEF BANK_NETLIST BANK_SPEF } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    check inputs 0 "$name is not set"
    finish
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
file mkdir $::env(FLAT_REPORTS)
set report_base [file join $::env(FLAT_REPORTS) ${mode}_$corner]
foreach suffix { checks row paths arrival } {
  file delete -force $report_base.$suffix
}

set missing {}
foreach file [concat $::env(FLAT_LIBS) $::env(TOP_NETLIST) $::env(TOP_SPEF) \
                $::env(BANK_NETLIST) $::env(BANK_SPEF) $::env(FLAT_SDC)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  check inputs 0 "missing or empty[first $missing]"
  finish
}
check inputs 1 "[llength $::env(FLAT_LIBS)] libraries, both netlists and SPEFs, [file tail $::env(FLAT_SDC)]"
set_thread_count $::env(FLAT_THREADS)

# Design
# One corner a session, because with several corners loaded the clock
# latencies of one corner leak into the other.
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(BANK_NETLIST)
link_design tbc_top

set banks [get_cells -quiet -filter "ref_name == tbc_bank" *]
set bank_names [lsort -dictionary [lmap bank $banks { get_full_name $bank }]]
check banks [expr { [llength $banks] > 0 }] \
  "[llength $banks] instances of tbc_bank[first $bank_names]"
if { [llength $banks] == 0 } {
  finish
}

# SRAM views are typical only, so every figure through them is an estimate.
set sram_masters { fakeram7_64x256 fakeram_32x46 }
set sram_lib_cells [get_lib_cells -quiet [lmap master $sram_masters { string cat */ $master }]]
check libraries [expr { [llength $sram_lib_cells] == [llength $sram_masters] }] \
  "[llength $sram_lib_cells] of [llength $sram_masters] SRAM views ([join $sram_masters {, }]) loaded"

# Parasitics
# Each bank instance takes its own copy of the bank's SPEF.
set spef_errors {}
if { [catch { read_spef $::env(TOP_SPEF) } message] } {
  lappend spef_errors "top: $message"
}
foreach bank $bank_names {
  if { [catch { read_spef -path $bank $::env(BANK_SPEF) } message] } {
    lappend spef_errors "$bank: $message"
  }
}

# Drivers of nets without loads (spare outputs of adder cells) have no
# parasitics in the SPEF and need none. Every other listed driver fails,
# also one whose name cannot be found again.
report_parasitic_annotation -report_unannotated > $report_base.annotation.rpt
set unloaded 0
set unannotated {}
set partial {}
set file [open $report_base.annotation.rpt]
set section ""
while { [gets $file line] >= 0 } {
  if { ![string match " *" $line] } {
    set section [expr { [string match -nocase *partial* $line] ? "partial" : "none" }]
    continue
  }
  set name [string trim $line]
  if { $section eq "partial" } {
    lappend partial $name
    continue
  }
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 0 } {
    set driver [get_ports -quiet $name]
  }
  if { [llength $driver] != 1 } {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if { [llength $net] == 0 } {
    incr unloaded
    continue
  }
  set others [expr { [llength [get_pins -quiet -of_objects $net]] - 1 + [llength [get_ports -quiet -of_objects $net]] }]
  if { $others > 0 } {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
close $file
set detail "top and [llength $bank_names] bank copies read, [llength $unannotated] loaded drivers without parasitics"
append detail "[first $unannotated], [llength $partial] with parasitics in part[first $partial]"
append detail ", $unloaded drivers of unloaded nets left out"
if { [llength $spef_errors] } {
  append detail ", [llength $spef_errors] files not read[first $spef_errors]"
}
check parasitics [expr { [llength $spef_errors] == 0 && [llength $unannotated] == 0 && [llength $partial] == 0 }] $detail

# Constraints
# The port budgets count from the mean clock arrival at the registers, which
# the constraints' helper measures only once this flag says that the tree is
# built.
set ::clock_tree_built 1

# Every object query made by an SDC command itself is checked pattern by
# pattern, and every exception that starts or ends on a pin inside the
# hierarchy is caught, because no timing path begins or ends there once the
# bank is flat. Queries from inside the helper's procs are left alone.
set sdc_queries 0
set sdc_unmatched {}
set sdc_line 0
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins } {
  rename ::$command ::flat_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set result [uplevel 1 [linsert $args 0 ::flat_COMMAND]]
    if { [info level] == 1 } {
      incr ::sdc_queries
      set options {}
      set patterns {}
      for { set i 0 } { $i < [llength $args] } { incr i } {
        set word [lindex $args $i]
        if { $word in { -filter -of_objects -hsc } } {
          lappend options $word [lindex $args [incr i]]
        } elseif { $word eq "-quiet" } {
          continue
        } elseif { [string match -* $word] } {
          lappend options $word
        } else {
          lappend patterns {*}$word
        }
      }
      if { [llength $patterns] == 0 && [llength $result] == 0 } {
        lappend ::sdc_unmatched "line $::sdc_line: COMMAND $args"
      }
      foreach pattern $patterns {
        if { [llength [::flat_COMMAND -quiet {*}$options $pattern]] == 0 } {
          lappend ::sdc_unmatched "line $::sdc_line: COMMAND $pattern"
        }
      }
    }
    return $result
  }]
}

set sdc_inner_ends {}
foreach command { set_false_path set_multicycle_path set_max_delay set_min_delay } {
  rename ::$command ::flat_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set inner 0
    for { set i 0 } { $i < [llength $args] - 1 } { incr i } {
      if { [lindex $args $i] in { -from -rise_from -fall_from -to -rise_to -fall_to } } {
        foreach object [lindex $args [incr i]] {
          if { [catch { get_full_name $object } name] } {
            continue
          }
          set pin [::flat_get_pins -quiet $name]
          if { [llength $pin] == 1 && [get_property $pin is_hierarchical] } {
            incr inner
          }
        }
      }
    }
    if { $inner } {
      lappend ::sdc_inner_ends "line $::sdc_line: COMMAND starts or ends on $inner pins inside the hierarchy"
    }
    return [uplevel 1 [linsert $args 0 ::flat_COMMAND]]
  }]
}

# Commands run one at a time at the top level, so that an error stops only
# its own command and is reported with its line.
set sdc_errors {}
set sdc_commands 0
set file [open $::env(FLAT_SDC)]
set text [read $file]
close $file
set command ""
set line_number 0
foreach line [split $text \n] {
  incr line_number
  if { $command eq "" } {
    set sdc_line $line_number
  }
  append command $line \n
  if { ![info complete $command] } {
    continue
  }
  if { [string trim $command] ne "" && ![string match "#*" [string trim $command]] } {
    incr sdc_commands
    if { [catch { uplevel #0 $command } message] } {
      lappend sdc_errors "line $sdc_line: $message"
    }
  }
  set command ""
}
if { $command ne "" } {
  lappend sdc_errors "line $sdc_line: command not complete at the end of the file"
}

foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
                  set_false_path set_multicycle_path set_max_delay set_min_delay } {
  rename ::$command {}
  rename ::flat_$command ::$command
}

check "constraints run" [expr { $sdc_commands > 0 && [llength $sdc_errors] == 0 }] \
  "[llength $sdc_errors] of $sdc_commands commands of [file tail $::env(FLAT_SDC)] failed[first $sdc_errors]"
check "constraints match" [expr { $sdc_queries > 0 && [llength $sdc_unmatched] == 0 }] \
  "[llength $sdc_unmatched] of $sdc_queries object queries match nothing[first $sdc_unmatched]"
check "exceptions reach the leaves" [expr { [llength $sdc_inner_ends] == 0 }] \
  "[llength $sdc_inner_ends] exceptions name no path end once the bank is flat[first $sdc_inner_ends]"

# Clocks and derates
set_propagated_clock [all_clocks]

# The sign-off derates, whatever the constraints set: 5% on cells and nets,
# and 10% on the SRAMs, which have a typical view only.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if { [llength $sram_lib_cells] } {
  set_timing_derate -early -cell_delay 0.90 $sram_lib_cells
  set_timing_derate -late -cell_delay 1.10 $sram_lib_cells
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
check setup [expr { $setup_wns >= 0 }] [format "WNS %.1f ps, TNS %.1f ps" $setup_wns $setup_tns]
check hold [expr { $hold_wns >= 0 }] [format "WNS %.1f ps, TNS %.1f ps" $hold_wns $hold_tns]

report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields { slew cap } \
  -digits 1 > $report_base.setup.rpt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields { slew cap } \
  -digits 1 > $report_base.hold.rpt
report_checks -path_delay max -group_path_count 50 -format end -digits 1 > $report_base.setup_ends.rpt
report_checks -path_delay min -group_path_count 50 -format end -digits 1 > $report_base.hold_ends.rpt

set srams [get_cells -quiet -hier -filter "ref_name =~ fakeram*"]
set sram_names [lmap sram $srams { get_full_name $sram }]
set paths [open $report_base.paths w]
foreach { side delay } { setup max hold min } {
  set ends [find_timing_paths -path_delay $delay -group_path_count 3 -endpoint_path_count 1 -sort_by_slack]
  foreach path [lrange $ends 0 2] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set clock [get_property $path endpoint_clock]
    set clock [expr { [llength $clock] ? [get_name $clock] : "none" }]
    set note ""
    foreach name $sram_names {
      if { [string first $name/ $start] == 0 || [string first $name/ $end] == 0 } {
        set note "  (estimate, typical SRAM view)"
      }
    }
    puts $paths [format "%-8s %-5s %-6s %8.1f  %s -> %s (%s)%s" \
                   $mode $corner $side [get_property $path slack] $start $end $clock $note]
  }
}
close $paths

# Unconstrained endpoints
check_setup -verbose -unconstrained_endpoints > $report_base.unconstrained.rpt
set unconstrained 0
set file [open $report_base.unconstrained.rpt]
while { [gets $file line] >= 0 } {
  if { [string match " *" $line] } {
    incr unconstrained
  }
}
close $file
puts "unconstrained endpoints: $unconstrained"

# Clock arrival at the core_clk registers
# The mean of the early and late arrival is the arrival without derate.
if { [llength [get_clocks -quiet core_clk]] } {
  set groups [dict create top {} banks {} srams {}]
  set sinks [dict create]
  foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    dict set sinks [get_full_name $pin] $pin
  }
  foreach sram $srams {
    foreach pin [get_pins -quiet -of_objects $sram -filter "is_clock"] {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set skipped 0
  dict for { name pin } $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if { ![string is double -strict $early] || ![string is double -strict $late] } {
      incr skipped
      continue
    }
    set owner [lindex [split $name /] 0]
    if { [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] } {
      set group srams
    } elseif { $owner in $bank_names } {
      set group banks
    } else {
      set group top
    }
    dict lappend groups $group [expr { ($early + $late) / 2 }]
  }
  puts "clock arrival: [dict size $sinks] rising-edge core_clk sinks, $skipped without an arrival"
  set arrival [open $report_base.arrival w]
  foreach group { top banks srams } {
    set times [dict get $groups $group]
    if { [llength $times] == 0 } {
      puts $arrival [format "%-8s %-5s %-6s %6d" $mode $corner $group 0]
      continue
    }
    puts $arrival [format "%-8s %-5s %-6s %6d %8.1f %8.1f %8.1f" $mode $corner $group [llength $times] \
                     [tcl::mathfunc::min {*}$times] [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] \
                     [tcl::mathfunc::max {*}$times]]
  }
  close $arrival

  # Port registers, those that a data port reaches or that reach one through
  # logic alone, should sit within 50 ps of the mean register arrival, from
  # which the port budgets count (the SRAMs left out), as the sign-off
  # judges port skew.
  if { $corner eq "slow" } {
    set registers [concat [dict get $groups top] [dict get $groups banks]]
    set mean [expr { [tcl::mathop::+ {*}$registers] / [llength $registers] }]
    set register_of [dict create]
    dict for { name pin } $sinks {
      dict set register_of [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set port_cells [concat \
      [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set port_times [dict create]
    foreach cell $port_cells {
      set name [get_full_name $cell]
      if { [dict exists $register_of $name] } {
        set pin [dict get $register_of $name]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if { [string is double -strict $early] && [string is double -strict $late] } {
          dict set port_times $name [expr { ($early + $late) / 2 }]
        }
      }
    }
    if { [dict size $port_times] == 0 } {
      check "port skew" 0 "no core_clk port register found"
    } else {
      set worst ""
      set skew 0
      dict for { name time } $port_times {
        if { abs($time - $mean) > $skew } {
          set skew [expr { abs($time - $mean) }]
          set worst $name
        }
      }
      check "port skew" [expr { $skew <= $::env(FLAT_PORT_SKEW_LIMIT) }] \
        [format "%d core_clk port registers, %s at %.1f ps from the mean register arrival of %.1f ps, limit %s ps" \
           [dict size $port_times] $worst $skew $mean $::env(FLAT_PORT_SKEW_LIMIT)]
    }
  }

  # The plan budgets the core clock's insertion at the slow corner.
  if { $corner eq "slow" } {
    set times [concat {*}[dict values $groups]]
    set latest [tcl::mathfunc::max {*}$times]
    check "clock arrival" [expr { [llength $times] > 0 && $latest <= $::env(FLAT_ARRIVAL_LIMIT) }] \
      [format "latest core_clk register of both levels at %.1f ps, limit %s ps" $latest $::env(FLAT_ARRIVAL_LIMIT)]
  }
}

set row [open $report_base.row w]
puts $row [format "%-8s %-5s %10.1f %11.1f %9.1f %10.1f %14d  %s" $mode $corner \
             $setup_wns $setup_tns $hold_wns $hold_tns $unconstrained [expr { $failed ? "FAIL" : "PASS" }]]
close $row

finish
