# tbc_top constraints, functional mode (ps, fF)

# core_clk
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fabric_clk
create_clock -name fabric_clk -period 1250 [get_ports fabric_clk]
set_clock_uncertainty -setup 25 [get_clocks fabric_clk]
set_clock_uncertainty -hold 8 [get_clocks fabric_clk]

# tck
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

# mode
# The tester owns test_mode, and it is low in functional operation.
set_case_analysis 0 [get_ports test_mode]
# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set fabric_edge [at_mean_arrival fabric_clk]
set tck_edge [at_mean_arrival tck]

# traversal ports
set tp_inputs [get_ports {tp*_req_valid tp*_req_data tp*_rsp_ready}]
set tp_outputs [get_ports {tp*_req_ready tp*_rsp_valid tp*_rsp_data}]
set_input_delay {*}$core_edge -max 400 $tp_inputs
set_input_delay {*}$core_edge -min 0 $tp_inputs
set_output_delay {*}$core_edge -max 450 $tp_outputs
set_output_delay {*}$core_edge -min 0 $tp_outputs

# L2 fill link
set l2_inputs [get_ports {l2_req_credit l2_fill_valid l2_fill_info l2_fill_data}]
set l2_outputs [get_ports {l2_req_valid l2_req_data l2_fill_credit}]
set_input_delay {*}$fabric_edge -max 625 $l2_inputs
set_input_delay {*}$fabric_edge -min 0 $l2_inputs
set_output_delay {*}$fabric_edge -max 625 $l2_outputs
set_output_delay {*}$fabric_edge -min 0 $l2_outputs

# test access port
# tdo is launched on the falling edge of tck, as IEEE 1149.1 asks, so its
# budget counts from that edge.
set_input_delay {*}$tck_edge -max 10000 [get_ports {tms tdi}]
set_input_delay {*}$tck_edge -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tck_edge -clock_fall -max 10000 [get_ports tdo]
set_output_delay {*}$tck_edge -clock_fall -min 0 [get_ports tdo]

# scan ports
set_input_delay {*}$core_edge -max 500 [get_ports {scan_in scan_en test_mode}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_in scan_en test_mode}]

# Chains 2 to 5 and 10 to 13 end on the fill link's fabric_clk flops, the
# others on core_clk flops, as the layout flow stitches them.
foreach chain {0 1 6 7 8 9 14 15} {
  set_output_delay {*}$core_edge -max 500 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$core_edge -min 0 [get_ports "scan_out[$chain]"]
}
foreach chain {2 3 4 5 10 11 12 13} {
  set_output_delay {*}$fabric_edge -max 625 [get_ports "scan_out[$chain]"]
  set_output_delay {*}$fabric_edge -min 0 [get_ports "scan_out[$chain]"]
}

# scan_in[k] reaches only the first scan flop of a bank segment, which
# takes its functional input while scan_en is 0, so nothing captures the
# port's data in this mode. The bank's timing view keeps the setup arc of
# its scan_in pin in every mode, so the setup check is cut through that
# pin, which holds for the flat netlist as well as for the view. Hold
# stays checked.
set_false_path -setup -from [get_ports scan_in] -through [get_pins u_bank*/scan_in*]

# resets
# core_rst_n and fabric_rst_n assert asynchronously into the reset
# synchronizers of their domains, and trst_n clears the TAP directly. Each
# is bounded to one core period with no hold or removal check, because the
# outside drives them with no relation to any clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n trst_n}]
# Reset ports have no hold relation to any clock.
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n trst_n}]

# clock crossings
# Core to fabric: the request FIFO's write pointer and the fill FIFO's read
# pointer, in Gray code through synchronizers, and the request FIFO's words,
# read only behind the synchronized pointer. The bound keeps every bit of a
# pointer and its words within one period of the faster clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]

# Fabric to core: the fill FIFO's write pointer and the request FIFO's read
# pointer, and the fill FIFO's words, with the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# BIST status into the TAP: done and running through synchronizers, and
# the fail bits, held since the end of the run and captured only behind the
# synchronized done.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]

# MBIST_RUN request into the core domain: a level through a synchronizer.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Unrelated clocks have no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
