# Before the clock tree

# The platform's single clock wire figure is nearly three times the
# resistance of M5, where the tree's trunks run, and would buy a deeper tree.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# The south strip's fence has done its work once the cells are placed. From
# here on the detailed placer moves cells only locally, and clock and repair
# buffers for the port stage must be able to land beside it, where the
# fence would send them to the spine.
set region [[ord::get_db_block] findRegion south_strip]
if { $region ne "NULL" } {
  set members [llength [$region getRegionInsts]]
  odb::dbRegion_destroy $region
  utl::info FLW 970 "Removed the south strip's fence from $members cells."
}

source $::env(TOP_FLOW_DIR)/clock_trunk.tcl

# The trees behind the clock gates are built first. Built in one call with
# the rest, their registers came out up to 190 ps later than those on the
# taps, because the gates were balanced as sinks. Built before, they count
# as the gates' latency when the taps' trees are balanced.
clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $::gated_nets
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::tree_nets}"
