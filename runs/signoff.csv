name,figure,value
chaco_cgra,bench_axi_drain_beat_pct,100
chaco_cgra,bench_axi_load_beat_pct,100
chaco_cgra,bench_conv_efficiency_pct,96.07
chaco_cgra,bench_conv_fma_per_cycle,4.803
chaco_cgra,bench_cycles,28780
chaco_cgra,cell_area_um2,10009.2
chaco_cgra,core_area_um2,34056.8
chaco_cgra,die_area_um2,34858.7
chaco_cgra,excepted_endpoints,188
chaco_cgra,exceptions,9
chaco_cgra,hold_slack_ns,0.01058
chaco_cgra,max_delays_ns,1.176
chaco_cgra,period_ns,1.176
chaco_cgra,power_mw,53.978
chaco_cgra,setup_slack_ns,0.075394
chaco_cgra,synth_cells,47414
chaco_cgra,timed_endpoints,59125
chaco_cgra,wire_length_um,538446
chaco_cgra_s6,bench_axi_drain_beat_pct,100
chaco_cgra_s6,bench_axi_load_beat_pct,100
chaco_cgra_s6,bench_conv_efficiency_pct,95.96
chaco_cgra_s6,bench_conv_fma_per_cycle,5.757
chaco_cgra_s6,bench_cycles,28813
chaco_cgra_s6,cell_area_um2,11704.1
chaco_cgra_s6,core_area_um2,40320.2
chaco_cgra_s6,die_area_um2,41192.3
chaco_cgra_s6,excepted_endpoints,188
chaco_cgra_s6,exceptions,9
chaco_cgra_s6,hold_slack_ns,0.009358
chaco_cgra_s6,max_delays_ns,1.176
chaco_cgra_s6,period_ns,1.176
chaco_cgra_s6,power_mw,64.3513
chaco_cgra_s6,setup_slack_ns,0.090545
chaco_cgra_s6,synth_cells,55635
chaco_cgra_s6,timed_endpoints,68384
chaco_cgra_s6,wire_length_um,644357
chaco_cgra_s6_1g,bench_axi_drain_beat_pct,100
chaco_cgra_s6_1g,bench_axi_load_beat_pct,100
chaco_cgra_s6_1g,bench_conv_efficiency_pct,95.94
chaco_cgra_s6_1g,bench_conv_fma_per_cycle,5.757
chaco_cgra_s6_1g,bench_cycles,28817
chaco_cgra_s6_1g,cell_area_um2,11882.3
chaco_cgra_s6_1g,conv_gfma_per_s,5.757
chaco_cgra_s6_1g,core_area_um2,40657
chaco_cgra_s6_1g,die_area_um2,41532.8
chaco_cgra_s6_1g,excepted_endpoints,188
chaco_cgra_s6_1g,exceptions,9
chaco_cgra_s6_1g,hold_slack_ns,0.010521
chaco_cgra_s6_1g,max_delays_ns,1
chaco_cgra_s6_1g,period_ns,1
chaco_cgra_s6_1g,power_mw,74.9635
chaco_cgra_s6_1g,setup_slack_ns,0.03193
chaco_cgra_s6_1g,synth_cells,57258
chaco_cgra_s6_1g,timed_endpoints,68384
chaco_cgra_s6_1g,wire_length_um,646383
chaco_cgra_s6_lp,bench_axi_drain_beat_pct,100
chaco_cgra_s6_lp,bench_axi_load_beat_pct,100
chaco_cgra_s6_lp,bench_conv_efficiency_pct,95.96
chaco_cgra_s6_lp,bench_conv_fma_per_cycle,5.757
chaco_cgra_s6_lp,bench_cycles,28813
chaco_cgra_s6_lp,cell_area_um2,11515.6
chaco_cgra_s6_lp,core_area_um2,40320.2
chaco_cgra_s6_lp,die_area_um2,41192.3
chaco_cgra_s6_lp,excepted_endpoints,188
chaco_cgra_s6_lp,exceptions,9
chaco_cgra_s6_lp,hold_slack_ns,0.00893
chaco_cgra_s6_lp,max_delays_ns,1.176
chaco_cgra_s6_lp,period_ns,1.176
chaco_cgra_s6_lp,power_mw,55.8084
chaco_cgra_s6_lp,setup_slack_ns,0.074559
chaco_cgra_s6_lp,synth_cells,58695
chaco_cgra_s6_lp,timed_endpoints,67436
chaco_cgra_s6_lp,wire_length_um,654583
chaco_cgra_s6_lp_eco1,bench_axi_drain_beat_pct,100
chaco_cgra_s6_lp_eco1,bench_axi_load_beat_pct,100
chaco_cgra_s6_lp_eco1,bench_conv_efficiency_pct,95.96
chaco_cgra_s6_lp_eco1,bench_conv_fma_per_cycle,5.757
chaco_cgra_s6_lp_eco1,bench_cycles,28813
chaco_cgra_s6_lp_eco1,cell_area_um2,11515.6
chaco_cgra_s6_lp_eco1,core_area_um2,40320.2
chaco_cgra_s6_lp_eco1,die_area_um2,41192.3
chaco_cgra_s6_lp_eco1,excepted_endpoints,188
chaco_cgra_s6_lp_eco1,exceptions,9
chaco_cgra_s6_lp_eco1,hold_slack_ns,0.00893
chaco_cgra_s6_lp_eco1,max_delays_ns,1.176
chaco_cgra_s6_lp_eco1,period_ns,1.176
chaco_cgra_s6_lp_eco1,power_mw,55.8099
chaco_cgra_s6_lp_eco1,setup_slack_ns,0.074493
chaco_cgra_s6_lp_eco1,synth_cells,58732
chaco_cgra_s6_lp_eco1,timed_endpoints,67436
chaco_cgra_s6_lp_eco1,wire_length_um,654934
