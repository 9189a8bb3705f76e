# Timing view of a finished partition at one corner, and its LEF

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# The constraints are read afresh, not from the flow's written copy, because
# a driving cell on the clock port would be counted into every arc of the
# view. Only one corner is loaded: with several, every view gets the slow
# corner's clock-to-output.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# The top adds the latency up to the bank's pin itself.
set_clock_latency -source 0 [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { [env_var_equals VIEW_LEF 1] } {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
