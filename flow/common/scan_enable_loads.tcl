# Loads of the scan-enable net before timing-driven placement
#
# The placer buffers the net as it goes. The tree that is built after
# global placement goes to these pins, behind any buffers that the netlist
# has, and the cells that the placer puts between them and the port give way
# to it.

set ::scan_enable_loads {}
set nets [list [[[ord::get_db_block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]]
while { [llength $nets] } {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [get_property [get_lib_cells -of_objects [sta::db_to_sta_inst $inst]] is_buffer] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend nets [$output getNet]
        }
      }
    } else {
      lappend ::scan_enable_loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
