# tbc_bank constraints for synthesis and layout (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# scan_clk
# The flow closes all four modes from this one file, with test_mode and
# scan_en left free. Shift paths see the core_clk tree, so their hold is
# repaired under core_clk. scan_clk only gives test_mode and scan_en the
# shift period, which is when they change.
create_clock -name scan_clk -period 10000 -add [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The tester drives scan_clk into the core_clk pin in place of core_clk,
# so the two never run together.
set_clock_groups -physically_exclusive -group [get_clocks core_clk] -group [get_clocks scan_clk]

# drivers and loads
# Timing views are written with TBC_TIMING_VIEW set, because a driving cell
# on the clock port would be counted into every arc of the view.
if {![info exists ::env(TBC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# bank ports
source /opt/signoff/sdc.tcl
set data_inputs [get_ports -filter "direction == input" {core_rst_n req_valid req_port req_addr req_tri req_tag rsp_grant
  miss_credit fill_* cfg_vwindow cfg_inval bist_mode bist_start scan_in}]
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 600 $data_inputs
set_input_delay {*}$core_edge -min 0 $data_inputs
set data_outputs [get_ports -filter "direction == output" {req_* rsp_* miss_* fill_* cfg_* bist_*}]
set_output_delay {*}$core_edge -max 650 $data_outputs
set_output_delay {*}$core_edge -min 0 $data_outputs

# Each scan segment ends in a lockup latch that opens on the falling edge,
# so scan_out counts from that edge.
set_output_delay {*}$core_edge -clock_fall -max 650 [get_ports scan_out]
set_output_delay {*}$core_edge -clock_fall -min 0 [get_ports scan_out]

# test controls
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 5000 [get_ports {test_mode scan_en}]
set_input_delay {*}$scan_edge -min 0 [get_ports {test_mode scan_en}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
