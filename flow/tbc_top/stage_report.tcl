# Figures of a top layout stage: the common stage report, then the clock
# arrival at every register of both levels and the other clocks' trees

source $::env(FLOW_COMMON_DIR)/report_stage.tcl

# Bank latency from the bank's timing view: the latest pin-to-register
# delay that its clock pin carries as a clock tree path, at the sharpest
# clock edge of its table
proc bank_latency { lib_file } {
  set file [open $lib_file]
  set text [read $file]
  close $file
  if { [regexp {timing_type : max_clock_tree_path;[^\}]*values\s*\("([-0-9.]+)} $text -> value] } {
    return $value
  }
  return ""
}

set lines {}
# Arrivals at the bank pins: late ones at the slow corner, early ones at the
# fast corner.
foreach { scene lib_file property } [list slow $::env(BANK_LIB_SLOW) arrival_max_rise fast $::env(BANK_LIB_FAST) arrival_min_rise] {
  set inside [bank_latency $lib_file]
  set earliest ""
  set latest ""
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set arrival [get_property [get_pins [$inst getName]/core_clk] $property]
    if { $earliest eq "" || $arrival < $earliest } {
      set earliest $arrival
    }
    if { $latest eq "" || $arrival > $latest } {
      set latest $arrival
    }
  }
  if { $inside eq "" } {
    lappend lines [format "%-16s %.1f to %.1f ps at the pins, no latency in the view (%s)" "bank core_clk" $earliest $latest $scene]
  } else {
    lappend lines [format "%-16s %.1f to %.1f ps at the pins, %.1f to %.1f ps at the registers (%s)" "bank core_clk" \
      $earliest $latest [expr { $earliest + $inside }] [expr { $latest + $inside }] $scene]
  }
}

foreach clock { fabric_clk tck } {
  with_output_to_variable text [list report_clock_latency -clock $clock -scenes slow]
  if { [regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\n\s+([-0-9.]+)\s+skew} $text -> early late spread] } {
    lappend lines [format "%-16s %.1f to %.1f ps, spread %.1f ps (slow)" "$clock latency" $early $late $spread]
  }
}

set out [open $::env(REPORTS_DIR)/$::stage_report.rpt r]
set text [read $out]
close $out
set out [open $::env(REPORTS_DIR)/$::stage_report.rpt w]
set head [lrange [split $text "\n"] 0 9]
puts $out [join $head "\n"]
foreach line $lines {
  puts $line
  puts $out $line
}
puts -nonewline $out [join [lrange [split $text "\n"] 10 end] "\n"]
close $out
