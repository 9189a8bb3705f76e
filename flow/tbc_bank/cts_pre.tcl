# Before the clock tree

# The platform's single clock wire figure is nearly three times the
# resistance of M5, where the tree's trunks run, and would buy a deeper tree.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers that feed them. The SRAM clock pins are taken off
# the clock net here, and cts.tcl hangs them on the register tree.
set ::bank_sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set iterm [$inst findITerm clk]
    lappend ::bank_sram_clock_pins $iterm
    $iterm disconnect
  }
}
utl::info FLW 950 "Took [llength $::bank_sram_clock_pins] SRAM clock pins off the clock net."
