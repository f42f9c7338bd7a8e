name,figure,value
dbf_partition,bench_element_msps,68.503
dbf_partition,bench_latency_cycles,286
dbf_partition,cell_area_um2,560171
dbf_partition,core_area_um2,1.61199e+06
dbf_partition,die_area_um2,1.66396e+06
dbf_partition,excepted_endpoints,9717
dbf_partition,exceptions,10
dbf_partition,hold_slack_ns,0.098927
dbf_partition,max_delays_ns,59.78
dbf_partition,period_ns,7.299
dbf_partition,power_mw,53.2019
dbf_partition,setup_slack_ns,0.27227
dbf_partition,synth_cells,36613
dbf_partition,timed_endpoints,25271
dbf_partition,wire_length_um,1.57517e+06
dbf_partition_150,bench_element_msps,75.008
dbf_partition_150,bench_latency_cycles,285
dbf_partition_150,cell_area_um2,592229
dbf_partition_150,core_area_um2,1.61199e+06
dbf_partition_150,die_area_um2,1.66396e+06
dbf_partition_150,excepted_endpoints,9949
dbf_partition_150,exceptions,10
dbf_partition_150,hold_slack_ns,0.094594
dbf_partition_150,max_delays_ns,51.826
dbf_partition_150,period_ns,6.666
dbf_partition_150,power_mw,48.0045
dbf_partition_150,setup_slack_ns,0.116142
dbf_partition_150,synth_cells,37175
dbf_partition_150,timed_endpoints,25973
dbf_partition_150,wire_length_um,1.66124e+06
dbf_partition_eco,bench_element_msps,68.503
dbf_partition_eco,bench_latency_cycles,286
dbf_partition_eco,cell_area_um2,561355
dbf_partition_eco,core_area_um2,1.61199e+06
dbf_partition_eco,die_area_um2,1.66396e+06
dbf_partition_eco,excepted_endpoints,9729
dbf_partition_eco,exceptions,10
dbf_partition_eco,hold_slack_ns,0.098694
dbf_partition_eco,max_delays_ns,59.78
dbf_partition_eco,period_ns,7.299
dbf_partition_eco,power_mw,53.2007
dbf_partition_eco,setup_slack_ns,0.272267
dbf_partition_eco,synth_cells,36898
dbf_partition_eco,timed_endpoints,25285
dbf_partition_eco,wire_length_um,1.59694e+06
dbf_partition_metal,bench_element_msps,68.503
dbf_partition_metal,bench_latency_cycles,286
dbf_partition_metal,cell_area_um2,568540
dbf_partition_metal,core_area_um2,1.61199e+06
dbf_partition_metal,die_area_um2,1.66396e+06
dbf_partition_metal,excepted_endpoints,9729
dbf_partition_metal,exceptions,10
dbf_partition_metal,hold_slack_ns,0.098395
dbf_partition_metal,max_delays_ns,59.78
dbf_partition_metal,period_ns,7.299
dbf_partition_metal,power_mw,53.2176
dbf_partition_metal,setup_slack_ns,0.264412
dbf_partition_metal,synth_cells,36920
dbf_partition_metal,timed_endpoints,25285
dbf_partition_metal,wire_length_um,1.61217e+06
dbf_partition_spare,bench_element_msps,68.503
dbf_partition_spare,bench_latency_cycles,286
dbf_partition_spare,cell_area_um2,568540
dbf_partition_spare,core_area_um2,1.61199e+06
dbf_partition_spare,die_area_um2,1.66396e+06
dbf_partition_spare,excepted_endpoints,9729
dbf_partition_spare,exceptions,10
dbf_partition_spare,hold_slack_ns,0.098328
dbf_partition_spare,max_delays_ns,59.78
dbf_partition_spare,period_ns,7.299
dbf_partition_spare,power_mw,53.2037
dbf_partition_spare,setup_slack_ns,0.271712
dbf_partition_spare,synth_cells,36898
dbf_partition_spare,timed_endpoints,25285
dbf_partition_spare,wire_length_um,1.60039e+06
dbf_partition_v2,bench_element_msps,68.503
dbf_partition_v2,bench_latency_cycles,286
dbf_partition_v2,cell_area_um2,574553
dbf_partition_v2,core_area_um2,1.61199e+06
dbf_partition_v2,die_area_um2,1.66396e+06
dbf_partition_v2,excepted_endpoints,9821
dbf_partition_v2,exceptions,10
dbf_partition_v2,hold_slack_ns,0.021083
dbf_partition_v2,max_delays_ns,59.78
dbf_partition_v2,period_ns,7.299
dbf_partition_v2,power_mw,43.8558
dbf_partition_v2,setup_slack_ns,0.482282
dbf_partition_v2,synth_cells,37558
dbf_partition_v2,timed_endpoints,25522
dbf_partition_v2,wire_length_um,1.6494e+06
dbf_top,bench_element_msps,68.503
dbf_top,bench_latency_cycles,286
dbf_top,cell_area_um2,470539
dbf_top,core_area_um2,1.06464e+07
dbf_top,die_area_um2,1.07386e+07
dbf_top,excepted_endpoints,7290
dbf_top,exceptions,11
dbf_top,hold_slack_ns,0.023882
dbf_top,max_delays_ns,59.78
dbf_top,period_ns,7.299
dbf_top,power_mw,242.514
dbf_top,setup_slack_ns,0.162884
dbf_top,synth_cells,24610
dbf_top,timed_endpoints,24675
dbf_top,wire_length_um,1.93016e+06
dbf_top_150,bench_element_msps,75.008
dbf_top_150,bench_latency_cycles,285
dbf_top_150,cell_area_um2,484247
dbf_top_150,core_area_um2,1.06464e+07
dbf_top_150,die_area_um2,1.07386e+07
dbf_top_150,excepted_endpoints,7488
dbf_top_150,exceptions,11
dbf_top_150,hold_slack_ns,0.057908
dbf_top_150,max_delays_ns,66.626
dbf_top_150,period_ns,6.666
dbf_top_150,power_mw,215.474
dbf_top_150,setup_slack_ns,0.34962
dbf_top_150,synth_cells,24483
dbf_top_150,timed_endpoints,25158
dbf_top_150,wire_length_um,1.94123e+06
dbf_top_eco,bench_element_msps,68.503
dbf_top_eco,bench_latency_cycles,286
dbf_top_eco,cell_area_um2,470539
dbf_top_eco,core_area_um2,1.06464e+07
dbf_top_eco,die_area_um2,1.07386e+07
dbf_top_eco,excepted_endpoints,7290
dbf_top_eco,exceptions,11
dbf_top_eco,hold_slack_ns,0.023882
dbf_top_eco,max_delays_ns,59.78
dbf_top_eco,period_ns,7.299
dbf_top_eco,power_mw,242.404
dbf_top_eco,setup_slack_ns,0.162884
dbf_top_eco,synth_cells,24610
dbf_top_eco,timed_endpoints,24675
dbf_top_eco,wire_length_um,1.93016e+06
dbf_top_metal,bench_element_msps,68.503
dbf_top_metal,bench_latency_cycles,286
dbf_top_metal,cell_area_um2,483167
dbf_top_metal,core_area_um2,1.06464e+07
dbf_top_metal,die_area_um2,1.07386e+07
dbf_top_metal,excepted_endpoints,7290
dbf_top_metal,exceptions,11
dbf_top_metal,hold_slack_ns,0.023884
dbf_top_metal,max_delays_ns,59.78
dbf_top_metal,period_ns,7.299
dbf_top_metal,power_mw,242.493
dbf_top_metal,setup_slack_ns,0.162875
dbf_top_metal,synth_cells,24610
dbf_top_metal,timed_endpoints,24675
dbf_top_metal,wire_length_um,1.9358e+06
dbf_top_spare,bench_element_msps,68.503
dbf_top_spare,bench_latency_cycles,286
dbf_top_spare,cell_area_um2,483167
dbf_top_spare,core_area_um2,1.06464e+07
dbf_top_spare,die_area_um2,1.07386e+07
dbf_top_spare,excepted_endpoints,7290
dbf_top_spare,exceptions,11
dbf_top_spare,hold_slack_ns,0.023884
dbf_top_spare,max_delays_ns,59.78
dbf_top_spare,period_ns,7.299
dbf_top_spare,power_mw,242.418
dbf_top_spare,setup_slack_ns,0.162875
dbf_top_spare,synth_cells,24610
dbf_top_spare,timed_endpoints,24675
dbf_top_spare,wire_length_um,1.9358e+06
dbf_top_v2,bench_element_msps,68.503
dbf_top_v2,bench_latency_cycles,286
dbf_top_v2,cell_area_um2,482743
dbf_top_v2,core_area_um2,1.06464e+07
dbf_top_v2,die_area_um2,1.07386e+07
dbf_top_v2,excepted_endpoints,7422
dbf_top_v2,exceptions,11
dbf_top_v2,hold_slack_ns,0.034432
dbf_top_v2,max_delays_ns,59.78
dbf_top_v2,period_ns,7.299
dbf_top_v2,power_mw,197.19
dbf_top_v2,setup_slack_ns,0.425988
dbf_top_v2,synth_cells,24449
dbf_top_v2,timed_endpoints,24941
dbf_top_v2,wire_length_um,1.96067e+06
