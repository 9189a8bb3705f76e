# tbc_top constraints, scan shift mode (ps, fF)

# scan_clk
# The tester shifts at 100 MHz with one clock driven into both the core_clk
# and the fabric_clk pin, so both trees carry scan_clk.
create_clock -name scan_clk -period 10000 [get_ports {core_clk fabric_clk}]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# mode
# The tester holds test_mode high for the whole scan test, so every reset
# follows its port.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so its tree into the top's flops and both segments
# of every bank is timed from its input delay below. It changes with the
# clocks stopped, between the last shift edge and the first capture pulse,
# and must settle within one shift period.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_edge [at_mean_arrival scan_clk]
set tck_edge [at_mean_arrival tck]

# traversal ports and L2 fill link
set data_inputs [get_ports {tp*_req_valid tp*_req_data tp*_rsp_ready
  l2_req_credit l2_fill_valid l2_fill_info l2_fill_data}]
set data_outputs [get_ports {tp*_req_ready tp*_rsp_valid tp*_rsp_data
  l2_req_valid l2_req_data l2_fill_credit}]
set_input_delay {*}$scan_edge -max 5000 $data_inputs
set_input_delay {*}$scan_edge -min 0 $data_inputs
set_output_delay {*}$scan_edge -max 5000 $data_outputs
set_output_delay {*}$scan_edge -min 0 $data_outputs

# test access port
# tdo is launched on the falling edge of tck, as IEEE 1149.1 asks, so its
# budget counts from that edge.
set_input_delay {*}$tck_edge -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tck_edge -clock_fall -min 0 [get_ports tdo]

# scan ports
set_input_delay {*}$scan_edge -max 5000 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$scan_edge -min 0 [get_ports {scan_in scan_en test_mode}]
set_output_delay {*}$scan_edge -max 5000 [get_ports scan_out]
set_output_delay {*}$scan_edge -min 0 [get_ports scan_out]

# resets
# core_rst_n and fabric_rst_n drive their domains' resets directly in test
# mode, and trst_n clears the TAP directly. Each is bounded to one core
# period with no hold or removal check, because the tester drives them with
# no relation to either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n trst_n}]
# Reset ports have no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n trst_n}]

# clock crossings
# BIST status into the TAP: done and running through synchronizers, and
# the fail bits, held since the end of the run and captured only behind the
# synchronized done.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks tck]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks tck]

# MBIST_RUN request into the core domain: a level through a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks scan_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
