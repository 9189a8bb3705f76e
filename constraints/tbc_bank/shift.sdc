# tbc_bank constraints, scan shift mode (ps, fF)

# scan_clk
# The tester shifts at 100 MHz through the core_clk pin.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# mode
# scan_en is left free, so its network to every scan flop and clock gate
# enable is timed from its input delay below. It changes with the clock
# stopped, between the last shift edge and the first capture pulse, and
# must settle within one shift period. Functional paths are then timed at
# the shift period as well, which costs nothing.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# bank ports
source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set_input_delay {*}$scan_edge -max 5000 [all_inputs -no_clocks]
set_input_delay {*}$scan_edge -min 0 [all_inputs -no_clocks]
set data_outputs [get_ports -filter "direction == output" {req_* rsp_* miss_* fill_* cfg_* bist_*}]
set_output_delay {*}$scan_edge -max 5000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# Each scan segment ends in a lockup latch that opens on the falling edge,
# so scan_out counts from that edge.
set_output_delay {*}$scan_edge -clock_fall -max 5000 [get_ports scan_out]
set_output_delay {*}$scan_edge -clock_fall -min 0 [get_ports scan_out]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their delays get a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46}]
