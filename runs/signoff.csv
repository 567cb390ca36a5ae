name,figure,value
chaco_cgra,bench_axi_drain_beat_pct,100
chaco_cgra,bench_axi_load_beat_pct,100
chaco_cgra,bench_conv_efficiency_pct,96.07
chaco_cgra,bench_conv_fma_per_cycle,4.803
chaco_cgra,bench_cycles,28780
chaco_cgra,cell_area_um2,9988.61
chaco_cgra,core_area_um2,34056.8
chaco_cgra,die_area_um2,34858.7
chaco_cgra,excepted_endpoints,188
chaco_cgra,exceptions,9
chaco_cgra,hold_slack_ns,0.010123
chaco_cgra,max_delays_ns,1.176
chaco_cgra,period_ns,1.176
chaco_cgra,power_mw,54.0655
chaco_cgra,setup_slack_ns,0.090458
chaco_cgra,synth_cells,47357
chaco_cgra,timed_endpoints,59125
chaco_cgra,wire_length_um,549813
