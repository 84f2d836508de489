name,figure,value
orthoclase_sed,bench_busy_end_ns,553304
orthoclase_sed,bench_busy_start_ns,5605
orthoclase_sed,bench_cycles,69825
orthoclase_sed,bench_es_mbps,2443
orthoclase_sed,bench_idle_end_ns,36973
orthoclase_sed,bench_idle_start_ns,5597
orthoclase_sed,cell_area_um2,1.98515e+06
orthoclase_sed,core_area_um2,4.46328e+06
orthoclase_sed,die_area_um2,4.51961e+06
orthoclase_sed,excepted_endpoints,3233
orthoclase_sed,exceptions,25
orthoclase_sed,hold_slack_ns,0.044477
orthoclase_sed,max_delays_ns,27.843
orthoclase_sed,period_ns,7.843
orthoclase_sed,power_mw,81.4317
orthoclase_sed,setup_slack_ns,0.033566
orthoclase_sed,synth_cells,121259
orthoclase_sed,timed_endpoints,120770
orthoclase_sed,wire_length_um,1.03392e+07
orthoclase_sed_bitplane,bench_busy_end_ns,580476
orthoclase_sed_bitplane,bench_busy_start_ns,5605
orthoclase_sed_bitplane,bench_cycles,73289
orthoclase_sed_bitplane,bench_es_mbps,2328
orthoclase_sed_bitplane,bench_idle_end_ns,36973
orthoclase_sed_bitplane,bench_idle_start_ns,5597
orthoclase_sed_bitplane,cell_area_um2,1.98522e+06
orthoclase_sed_bitplane,core_area_um2,4.46328e+06
orthoclase_sed_bitplane,die_area_um2,4.51961e+06
orthoclase_sed_bitplane,excepted_endpoints,3197
orthoclase_sed_bitplane,exceptions,25
orthoclase_sed_bitplane,hold_slack_ns,0.035206
orthoclase_sed_bitplane,max_delays_ns,27.843
orthoclase_sed_bitplane,period_ns,7.843
orthoclase_sed_bitplane,power_mw,80.1701
orthoclase_sed_bitplane,setup_slack_ns,0.079456
orthoclase_sed_bitplane,synth_cells,120963
orthoclase_sed_bitplane,timed_endpoints,121547
orthoclase_sed_bitplane,wire_length_um,1.05657e+07
