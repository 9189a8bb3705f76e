name,figure,value
tbc_bank,bench_hit_latency_max_cycles,9
tbc_bank,cell_area_um2,5404.34
tbc_bank,core_area_um2,23071.6
tbc_bank,die_area_um2,23741.8
tbc_bank,excepted_endpoints,0
tbc_bank,exceptions,4
tbc_bank,hold_slack_ns,0.003461
tbc_bank,period_ns,1
tbc_bank,power_mw,56.0165
tbc_bank,setup_slack_ns,0.039871
tbc_bank,synth_cells,24910
tbc_bank,timed_endpoints,85014
tbc_bank,wire_length_um,310836
tbc_top,bench_hit_triangles_per_cycle,4
tbc_top,cell_area_um2,6230.65
tbc_top,core_area_um2,137221
tbc_top,die_area_um2,245748
tbc_top,excepted_endpoints,2948
tbc_top,exceptions,47
tbc_top,hold_slack_ns,0.015107
tbc_top,max_delays_ns,1
tbc_top,period_ns,1
tbc_top,power_mw,464.08
tbc_top,setup_slack_ns,0.029354
tbc_top,synth_cells,21269
tbc_top,timed_endpoints,86594
tbc_top,wire_length_um,1.08061e+06
