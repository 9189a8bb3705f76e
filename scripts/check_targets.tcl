# Targets that sign-off does not measure, on one DEF (make check-targets).
# TARGET_CHECKS picks them from slvt, hold, outline and channels, and a
# target that fails or cannot be measured makes the exit status 1.

# Limits of the Minden-TBC specification (Clocking, Floorplan), with the
# tolerance that the outline is held to. Each can be overridden from the
# environment.
proc limit { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}
set slvt_limit            [limit TARGET_SLVT_PCT 32.0]
set hold_limit            [limit TARGET_HOLD_AREA_PCT 10.0]
set utilization_target    [limit TARGET_UTILIZATION_PCT 54.0]
set utilization_tolerance [limit TARGET_UTILIZATION_TOLERANCE 1.0]
set aspect_min            [limit TARGET_ASPECT_MIN 1.3]
set aspect_max            [limit TARGET_ASPECT_MAX 1.5]
set channel_limit         [limit TARGET_CHANNEL_UM 10.0]

# The flow's repair names its hold buffers hold<N>, and the banks are
# instances of the hardened tbc_bank.
set hold_pattern [limit TARGET_HOLD_NAMES hold*]
set bank_master  [limit TARGET_BANK_MASTER tbc_bank]

# With TARGET_REPORT_ONLY set, figures are printed and not judged.
set report_only [limit TARGET_REPORT_ONLY 0]

set passed 0
set failed 0
proc check { name ok detail } {
  global passed failed report_only
  if { $report_only } {
    incr passed
    puts "INFO $name: $detail"
  } elseif { $ok } {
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
  exit [expr { $failed > 0 || $passed == 0 }]
}

proc first { items } {
  if { [llength $items] > 5 } {
    return "[join [lrange $items 0 4] {, }] and [expr { [llength $items] - 5 }] more"
  }
  return [join $items {, }]
}

# Inputs
foreach name { LEF_FILES DEF_FILE TARGET_CHECKS } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    check inputs 0 "$name is not set"
    finish
  }
}
set checks $::env(TARGET_CHECKS)
foreach name $checks {
  if { $name ni { slvt hold outline channels } } {
    check inputs 0 "unknown target $name in TARGET_CHECKS"
    finish
  }
}
set level [limit LEVEL [file tail $::env(DEF_FILE)]]
foreach file [concat $::env(LEF_FILES) $::env(DEF_FILE)] {
  if { ![file readable $file] || [file size $file] == 0 } {
    check "inputs $level" 0 "$file cannot be read"
    finish
  }
}
foreach lef $::env(LEF_FILES) {
  if { [catch { read_lef $lef } message] } {
    check "inputs $level" 0 "read_lef $lef: $message"
    finish
  }
}
if { [catch { read_def $::env(DEF_FILE) } message] } {
  check "inputs $level" 0 "read_def $::env(DEF_FILE): $message"
  finish
}
set block [ord::get_db_block]
if { $block eq "NULL" } {
  check "inputs $level" 0 "no design in $::env(DEF_FILE)"
  finish
}
set dbu [$block getDbUnitsPerMicron]
proc um { value } {
  global dbu
  expr { double($value) / $dbu }
}
proc um2 { master } {
  expr { [um [$master getWidth]] * [um [$master getHeight]] }
}

# Census
# Taps, fill and decap cells are not logic and are left out. In this kit the
# fill and decap cells are both of class CORE SPACER.
set cells 0
set cell_area 0.0
set left_out 0
set macros 0
set macro_area 0.0
set flavours [dict create SL 0 L 0 R 0 other 0]
set hold_cells 0
set hold_area 0.0
set hold_masters [dict create]
set hold_not_buffers {}
set delay_cells 0
set delay_area 0.0
set banks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    incr macros
    set macro_area [expr { $macro_area + [um2 $master] }]
    if { $name eq $bank_master } {
      lappend banks $inst
    }
    continue
  }
  if { [$master getType] in { CORE_WELLTAP CORE_SPACER } || [regexp {^(TAPCELL|FILLER|DECAP)} $name] } {
    incr left_out
    continue
  }
  incr cells
  set area [um2 $master]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour] } {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
  set is_buffer [regexp {^(BUF|HB)} $name]
  if { [string match $hold_pattern [$inst getName]] } {
    incr hold_cells
    set hold_area [expr { $hold_area + $area }]
    dict incr hold_masters $name
    if { !$is_buffer } {
      lappend hold_not_buffers "[$inst getName] ($name)"
    }
  } elseif { [regexp {^HB} $name] } {
    incr delay_cells
    set delay_area [expr { $delay_area + $area }]
  }
}
puts [format "%s: %d standard cells (%.1f um2), %d taps, fill and decap cells left out, %d macros (%.1f um2)" \
  $level $cells $cell_area $left_out $macros $macro_area]

if { $cells == 0 } {
  check "cells $level" 0 "no standard cells counted in $::env(DEF_FILE)"
  finish
}

# SLVT share of instances
if { "slvt" in $checks } {
  set share [expr { 100.0 * [dict get $flavours SL] / $cells }]
  check "SLVT share $level" [expr { $share <= $slvt_limit && [dict get $flavours other] == 0 }] \
    [format "%d of %d standard-cell instances have SLVT masters (_SL), %.1f%%, limit %.0f%%; LVT %d, RVT %d, unknown flavour %d" \
      [dict get $flavours SL] $cells $share $slvt_limit [dict get $flavours L] [dict get $flavours R] [dict get $flavours other]]
}

# Hold buffers
# Every instance that carries the hold buffers' name must be a buffer or a
# delay cell. The reverse does not hold, because the other repairs use the
# small delay cells as buffers too, so the delay cells under other names are
# only counted, as a bound on the share.
if { "hold" in $checks } {
  set masters {}
  foreach name [lsort [dict keys $hold_masters]] {
    lappend masters "[dict get $hold_masters $name] $name"
  }
  set kinds "all buffers or delay cells"
  if { [llength $hold_not_buffers] } {
    set kinds "[llength $hold_not_buffers] of them not buffers: [first $hold_not_buffers]"
  }
  check "hold buffer names $level" [expr { [llength $hold_not_buffers] == 0 }] \
    "$hold_cells instances named $hold_pattern ([first $masters]), $kinds"
  set share [expr { 100.0 * $hold_area / $cell_area }]
  set bound [expr { 100.0 * ($hold_area + $delay_area) / $cell_area }]
  check "hold buffer area $level" [expr { $share < $hold_limit }] \
    [format "%d hold buffers take %.1f of %.1f um2 of standard-cell area, %.2f%%, limit under %.0f%%\
      (%.2f%% with the %d delay cells under other names)" \
      $hold_cells $hold_area $cell_area $share $hold_limit $bound $delay_cells]
}

# Outline: utilization of cells and macros, and depth over width
if { "outline" in $checks } {
  set die [$block getDieArea]
  set die_area [expr { [um [$die dx]] * [um [$die dy]] }]
  if { $die_area <= 0.0 } {
    check "outline $level" 0 "no die area in $::env(DEF_FILE)"
    finish
  }
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $die_area }]
  check "utilization $level" [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }] \
    [format "cells and macros take %.2f%% of the %.3f x %.3f um outline (%.1f + %.1f of %.1f um2), target %.0f%% +- %.0f" \
      $utilization [um [$die dx]] [um [$die dy]] $cell_area $macro_area $die_area $utilization_target $utilization_tolerance]
  set aspect [expr { double([$die dy]) / [$die dx] }]
  check "aspect $level" [expr { $aspect >= $aspect_min && $aspect <= $aspect_max }] \
    [format "depth over width %.3f, limit %.2f to %.2f" $aspect $aspect_min $aspect_max]
}

# Channels between partitions
# Banks whose outlines overlap in y form a row, and the x gaps between
# neighbours in a row are channels. Between rows, a gap is the top's spine,
# not a channel, where the lower bank faces north with its pin edge (R0 or
# MY) and the upper bank faces south (MX or R180). Any other gap between
# rows is a channel too.
if { "channels" in $checks } {
  if { [llength $banks] == 0 } {
    check "channels $level" 0 "no instance of $bank_master in $::env(DEF_FILE)"
    finish
  }
  set boxes [lmap inst $banks { set box [$inst getBBox]
    list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] }]
  set boxes [lsort -integer -index 2 $boxes]
  set rows {}
  foreach box $boxes {
    set placed 0
    for { set row 0 } { $row < [llength $rows] } { incr row } {
      set member [lindex $rows $row 0]
      if { [lindex $box 2] < [lindex $member 4] && [lindex $box 4] > [lindex $member 2] } {
        lset rows $row [concat [lindex $rows $row] [list $box]]
        set placed 1
        break
      }
    }
    if { !$placed } {
      lappend rows [list $box]
    }
  }

  set channels {}
  set spines {}
  foreach row $rows {
    set row [lsort -integer -index 1 $row]
    for { set i 1 } { $i < [llength $row] } { incr i } {
      set west [lindex $row [expr { $i - 1 }]]
      set east [lindex $row $i]
      lappend channels [list "[lindex $west 0]-[lindex $east 0]" [um [expr { [lindex $east 1] - [lindex $west 3] }]]]
    }
  }
  for { set r 1 } { $r < [llength $rows] } { incr r } {
    foreach low [lindex $rows [expr { $r - 1 }]] {
      foreach high [lindex $rows $r] {
        if { [lindex $high 1] >= [lindex $low 3] || [lindex $high 3] <= [lindex $low 1] } {
          continue
        }
        set gap [um [expr { [lindex $high 2] - [lindex $low 4] }]]
        set pair "[lindex $low 0]-[lindex $high 0]"
        if { [lindex $low 5] in { R0 MY } && [lindex $high 5] in { MX R180 } } {
          lappend spines [list $pair $gap]
        } else {
          lappend channels [list $pair $gap]
        }
      }
    }
  }

  if { [llength $channels] == 0 } {
    check "channels $level" 0 "[llength $banks] banks in [llength $rows] rows and no channel between them"
  } else {
    set widths {}
    set wide {}
    foreach channel $channels {
      lassign $channel pair width
      lappend widths $width
      if { $width > $channel_limit || $width < 0.0 } {
        lappend wide [format "%s %.3f um" $pair $width]
      }
    }
    set detail [format "%d banks in %d rows, %d channels from %.3f to %.3f um, limit %.0f um" [llength $banks] \
      [llength $rows] [llength $channels] [tcl::mathfunc::min {*}$widths] [tcl::mathfunc::max {*}$widths] $channel_limit]
    if { [llength $wide] } {
      append detail ", outside it: [first $wide]"
    }
    check "channels $level" [expr { [llength $wide] == 0 }] $detail
  }
  if { [llength $spines] } {
    set heights [lmap spine $spines { lindex $spine 1 }]
    puts [format "%s: spine between the rows %.3f to %.3f um (%d pairs of facing banks), not a channel" \
      $level [tcl::mathfunc::min {*}$heights] [tcl::mathfunc::max {*}$heights] [llength $spines]]
  }
}

finish
