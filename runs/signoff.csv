name,figure,value
tbc_bank,bench_hit_latency_max_cycles,9
tbc_bank,cell_area_um2,5404.34
tbc_bank,core_area_um2,23071.6
tbc_bank,die_area_um2,23741.8
tbc_bank,excepted_endpoints,0
tbc_bank,exceptions,5
tbc_bank,hold_slack_ns,0.003461
tbc_bank,period_ns,1
tbc_bank,power_mw,56.0165
tbc_bank,setup_slack_ns,0.039871
tbc_bank,synth_cells,24910
tbc_bank,timed_endpoints,76303
tbc_bank,wire_length_um,310836
