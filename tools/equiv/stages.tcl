# The flow's synthesis of one partition, run again to keep its inner stages
# as hints for eqcheck
#
#   gatesyn tools/equiv/stages.tcl SETTINGS NETLIST STAGES
#
# gatesyn gives the same netlist for the same inputs, so the stages belong
# to the flow's netlist when NETLIST equals it byte for byte.

lassign $argv settings_file netlist stages_dir

rename synthesize flow_synthesize
proc synthesize { args } {
  flow_synthesize -stages $::stages_dir {*}$args
}

set argv [list $settings_file $netlist]
source [file join [file dirname [file normalize [info script]]] .. synth.tcl]
