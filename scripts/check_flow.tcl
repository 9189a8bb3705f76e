# Flow check of the placed bank (make ci-flow)
#
# It reads the LEF_FILES, the LIB_FILES, the placed DEF_FILE, the flow's
# SDC_FILE and the stage logs in LOG_DIR, and exits with 1 if the SDC names
# an object that the design lacks, an endpoint is left unconstrained, a
# macro or cell is placed illegally, or a supply pin or strap is left
# unconnected. A check that cannot be made fails.
#
# make check-faults runs it on a copy of constraints/tbc_bank.sdc with
# scan_en misspelt as scan_enable. Three checks then fail: both queries of
# scan_enable match nothing, scan_en has no input delay, and the 8,497
# scan-enable pins behind it are unconstrained endpoints.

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

proc first { items } {
  if { [llength $items] > 5 } {
    return "[join [lrange $items 0 4] {, }] and [expr { [llength $items] - 5 }] more"
  }
  return [join $items {, }]
}

# Inputs
foreach name { LEF_FILES LIB_FILES DEF_FILE SDC_FILE LOG_DIR } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    check inputs 0 "$name is not set"
    finish
  }
}
foreach file [concat $::env(LEF_FILES) $::env(LIB_FILES) $::env(DEF_FILE) $::env(SDC_FILE)] {
  if { ![file readable $file] } {
    check inputs 0 "$file cannot be read"
    finish
  }
}
set stage_logs [lsort [glob -nocomplain -directory $::env(LOG_DIR) {[1-3]_*.log}]]
if { [llength [lsearch -all -glob $stage_logs */3_*place*.log]] == 0 } {
  check inputs 0 "no placement logs in $::env(LOG_DIR)"
  finish
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  format %.3f [expr { double($value) / $dbu }]
}

# Constraints that match nothing
# Every object query that an SDC command makes is checked pattern by
# pattern. The SDC reader runs each command at the top level, so queries
# from inside the procs of a sourced helper are left alone: they may probe
# for objects that are allowed to be missing.
set sdc_file $::env(SDC_FILE)
set queries 0
set unmatched {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins } {
  rename ::$command ::flow_check_$command
  proc ::$command { args } [string map [list COMMAND $command] {
    set result [::flow_check_COMMAND {*}$args]
    if { [info level] == 1 } {
      incr ::queries
      set options {}
      set patterns {}
      for { set i 0 } { $i < [llength $args] } { incr i } {
        set word [lindex $args $i]
        if { $word in { -filter -of_objects -hsc } } {
          lappend options $word [lindex $args [incr i]]
        } elseif { [string match -* $word] && $word ne "-quiet" } {
          lappend options $word
        } elseif { $word ne "-quiet" } {
          lappend patterns {*}$word
        }
      }
      if { [llength $patterns] == 0 } {
        if { [llength $result] == 0 } {
          lappend ::unmatched "COMMAND $args"
        }
      } else {
        foreach pattern $patterns {
          if { [llength [::flow_check_COMMAND -quiet {*}$options $pattern]] == 0 } {
            lappend ::unmatched "COMMAND $pattern"
          }
        }
      }
    }
    return $result
  }]
}
if { [catch { read_sdc $::env(SDC_FILE) } message] } {
  check "constraints read" 0 $message
  finish
}
check "constraints match" [expr { $queries > 0 && [llength $unmatched] == 0 }] \
  "[llength $unmatched] of $queries object queries in [file tail $sdc_file] match nothing [first $unmatched]"

set not_found {}
foreach log $stage_logs {
  set in [open $log]
  foreach line [split [read $in] \n] {
    if { [regexp {^\[WARNING STA-[0-9]+\] .* not found\.$} $line] } {
      lappend not_found "[file tail $log]: $line"
    }
  }
  close $in
}
check "flow logs" [expr { [llength $not_found] == 0 }] \
  "[llength $not_found] objects not found in [llength $stage_logs] stage logs [first $not_found]"

# Unconstrained endpoints
proc setup_check { flag } {
  sta::redirect_string_begin
  set code [catch { check_setup -verbose $flag } result]
  set text [sta::redirect_string_end]
  if { $code } {
    return [list 0 $result]
  }
  set lines [lsearch -all -inline -regexp [split $text \n] {^Warning: }]
  return [list [expr { $result == 1 && [llength $lines] == 0 }] [string trim [join $lines { }]]]
}
foreach { flag name } { -unconstrained_endpoints "constrained endpoints" -no_clock "clocked registers"
                        -no_input_delay "input delays" } {
  lassign [setup_check $flag] ok detail
  check $name $ok [expr { $ok ? "none missing" : $detail }]
}

# Macros: placed and held, unrotated, inside the core, apart from each
# other, and with every signal pin on a routing track of its layer
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
check "macros found" [expr { [llength $macros] > 0 }] "[llength $macros] macros"
set bad_status {}
set bad_orient {}
set outside {}
set off_track {}
foreach inst $macros {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend bad_status "$name [$inst getPlacementStatus]"
  }
  if { [$inst getOrient] ni { R0 R180 MX MY } } {
    lappend bad_orient "$name [$inst getOrient]"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend outside $name
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getSigType] in { POWER GROUND } } {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set pin [$iterm getBBox]
    if { $grid eq "NULL" } {
      lappend off_track "$name/[$mterm getName] (no tracks on [$layer getName])"
    } elseif { [$layer getDirection] eq "HORIZONTAL" } {
      if { [expr { ([$pin yMin] + [$pin yMax]) / 2 }] ni [$grid getGridY] } {
        lappend off_track "$name/[$mterm getName] at y [um [expr { ([$pin yMin] + [$pin yMax]) / 2 }]]"
      }
    } elseif { [expr { ([$pin xMin] + [$pin xMax]) / 2 }] ni [$grid getGridX] } {
      lappend off_track "$name/[$mterm getName] at x [um [expr { ([$pin xMin] + [$pin xMax]) / 2 }]]"
    }
  }
}
set overlaps {}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      lappend overlaps "[[lindex $macros $i] getName] [[lindex $macros $j] getName]"
    }
  }
}
check "macro status" [expr { [llength $bad_status] == 0 }] "[llength $bad_status] not fixed in place [first $bad_status]"
check "macro orientation" [expr { [llength $bad_orient] == 0 }] "[llength $bad_orient] rotated [first $bad_orient]"
check "macros in the core" [expr { [llength $outside] == 0 }] "[llength $outside] outside [first $outside]"
check "macro overlap" [expr { [llength $overlaps] == 0 }] "[llength $overlaps] overlapping pairs [first $overlaps]"
check "macro pins on tracks" [expr { [llength $off_track] == 0 }] "[llength $off_track] pins off their tracks [first $off_track]"

# Cell placement
# The detailed placer's own check stops the script with an error on any
# overlap, off-site or off-row cell, or cell in a blockage.
set code [catch { check_placement -verbose } message]
check "cell placement" [expr { !$code }] [expr { $code ? $message : "legal" }]

# Supply: every supply pin of every instance on a supply net, both nets with
# straps and a pin, and each net's grid in one piece
set floating {}
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } } {
      incr supply_pins
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType] } {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
check "instance supply pins" [expr { [llength $floating] == 0 }] \
  "[llength $floating] of $supply_pins unconnected [first $floating]"
foreach type { POWER GROUND } {
  set nets {}
  foreach net [$block getNets] {
    if { [$net isSpecial] && [$net getSigType] eq $type } {
      lappend nets $net
    }
  }
  if { [llength $nets] == 0 } {
    check "[string tolower $type] net" 0 "no special net of type $type"
    continue
  }
  foreach net $nets {
    set name [$net getName]
    check "$name grid" [expr { [llength [$net getSWires]] > 0 && [llength [$net getBTerms]] > 0 }] \
      "[llength [$net getSWires]] wire sets, [llength [$net getBTerms]] pins"
    set code [catch { check_power_grid -net $name } message]
    check "$name connected" [expr { !$code && $message == 1 }] [expr { $code ? $message : "every shape reached from the pins" }]
  }
}

finish
