# Synthesis of one partition with gatesyn, from the layout flow's settings
#
#   gatesyn tools/synth.tcl SETTINGS NETLIST
#
# SETTINGS holds the flow's variables as "NAME: value" lines, as the layout
# flow's print- targets write them, and NETLIST is the netlist to write.

lassign $argv settings_file netlist

set settings [dict create]
set in [open $settings_file]
foreach line [split [read $in] \n] {
  if { [regexp {^([A-Z0-9_]+): ?(.*)$} $line -> name value] } {
    dict set settings $name [string trim $value]
  }
}
close $in

proc setting { name } {
  global settings
  if { ![dict exists $settings $name] } {
    error "synthesis setting $name is missing from the settings file"
  }
  return [dict get $settings $name]
}

set_thread_count [setting NUM_CORES]

# Libraries of the slow corner, macros last because the first file sets the
# time unit
read_liberty -dont_use [setting DONT_USE_CELLS] {*}[setting LIB_FILES]
foreach lef [concat [setting TECH_LEF] [setting SC_LEF] [setting ADDITIONAL_LEFS]] {
  read_lef $lef
}
flow_source [setting PLATFORM_DIR]/setRC.tcl

lassign [setting TIEHI_CELL_AND_PORT] tie_high_cell tie_high_pin
lassign [setting TIELO_CELL_AND_PORT] tie_low_cell tie_low_pin
set_tie_cells -per_port -high [list $tie_high_cell $tie_high_pin] -low [list $tie_low_cell $tie_low_pin]
set_port_buffer [lindex [setting MIN_BUF_CELL_AND_PORTS] 0]

# Registers keep their names and their stored polarity, and none is dropped
# as constant or equal to another, so that the sign-off register checks and
# the equivalence checker pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

read_rtl -top [setting DESIGN_NAME] {*}[setting VERILOG_FILES]

# The constraints may source helpers from elsewhere, such as the sign-off
# tool's, and the SDC reader opens only the folders it is given.
set sdc_file [setting SDC_FILE]
set sdc_dirs {}
set in [open $sdc_file]
foreach { line helper } [regexp -all -inline -line {^\s*source\s+(\S+)} [read $in]] {
  lappend sdc_dirs -read_dir [file dirname [file normalize $helper]]
}
close $in
read_sdc {*}$sdc_dirs $sdc_file

synthesize
report_results
report_cell_usage > [file rootname $netlist].cells.rpt
report_estimate > [file rootname $netlist].estimate.rpt
write_netlist $netlist
