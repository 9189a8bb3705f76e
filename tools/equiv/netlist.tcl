# Netlist of a layout database for the equivalence check, read and written
# by laypnr
#
# EQUIV_DB names the database. EQUIV_NETLIST is written in full, and
# EQUIV_CHECKED_NETLIST without the output ports that match
# EQUIV_REMOVED_PORTS, which the reference leaves out as well.

read_db $::env(EQUIV_DB)
write_verilog $::env(EQUIV_NETLIST)

set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(EQUIV_REMOVED_PORTS) {
    if { [string match "$pattern\\\[*" [$bterm getName]] || [$bterm getName] eq $pattern } {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if { $removed == 0 && [llength $::env(EQUIV_REMOVED_PORTS)] > 0 } {
  puts "Error: no port matches $::env(EQUIV_REMOVED_PORTS)"
  exit 1
}
puts "removed $removed port bits: $::env(EQUIV_REMOVED_PORTS)"
write_verilog $::env(EQUIV_CHECKED_NETLIST)
