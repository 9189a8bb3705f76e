# Scan flop swap
#
# Each flop of SCAN_FLOP_MAP becomes its scan twin of the same threshold
# voltage, under the same name and on the same nets, but for flops whose
# names match SCAN_EXCLUDE. SE joins the scan-enable port now, and SI stays
# open until the segments are stitched after the first global placement.
# The flow's own scan_replace is not used, because it crashes on asap7, and
# swapMaster refuses masters with more pins, so each flop is made anew.

set db [ord::get_db]
set block [ord::get_db_block]
array set scan_twin $::env(SCAN_FLOP_MAP)

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if { $enable_port eq "NULL" } {
  utl::error FLW 921 "The design has no scan-enable port $::env(SCAN_ENABLE_PORT)."
}
set enable [$enable_port getNet]

set exclude [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : "" }]
set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![regexp {^([^_]+)(_.*)$} $name -> base flavour] || ![info exists scan_twin($base)] } {
    continue
  }
  if { $exclude ne "" && [regexp -- $exclude [$inst getName]] } {
    continue
  }
  set twin [$db findMaster $scan_twin($base)$flavour]
  if { $twin eq "NULL" } {
    utl::error FLW 922 "No scan twin $scan_twin($base)$flavour for [$inst getName]."
  }
  set inst_name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne "NULL" && ![$iterm isSpecial] } {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $inst_name]
  foreach { pin net } $nets {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" } {
      utl::error FLW 923 "$inst_name has no pin $pin on [$twin getName]."
    }
    $iterm connect $net
  }
  [$inst findITerm SE] connect $enable
  dict incr swapped "$name -> [$twin getName]"
}

dict for { swap count } $swapped {
  utl::info FLW 924 [format "%6d %s" $count $swap]
}
utl::info FLW 925 "Swapped [tcl::mathop::+ 0 {*}[dict values $swapped]] flops for their scan twins."
