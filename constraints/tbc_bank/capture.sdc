# tbc_bank constraints, scan capture mode (ps, fF)

# core_clk
# The tester gives the at-speed capture pulses on core_clk.
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# mode
# test_mode is not read inside the bank, so scan_en alone sets the mode.
# Capture pulses load functional data, so scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# bank ports
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set_input_delay {*}$core_edge -max 600 [all_inputs -no_clocks]
set_input_delay {*}$core_edge -min 0 [all_inputs -no_clocks]
set data_outputs [get_ports -filter "direction == output" {req_* rsp_* miss_* fill_* cfg_* bist_*}]
set_output_delay {*}$core_edge -max 650 $data_outputs
set_output_delay {*}$core_edge -min 0 $data_outputs

# Each scan segment ends in a lockup latch that opens on the falling edge,
# so scan_out counts from that edge.
set_output_delay {*}$core_edge -clock_fall -max 650 [get_ports scan_out]
set_output_delay {*}$core_edge -clock_fall -min 0 [get_ports scan_out]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
