name,figure,value
dbf_partition,bench_element_msps,68.503
dbf_partition,bench_latency_cycles,286
dbf_partition,cell_area_um2,558545
dbf_partition,core_area_um2,1.61199e+06
dbf_partition,die_area_um2,1.66396e+06
dbf_partition,excepted_endpoints,9366
dbf_partition,exceptions,10
dbf_partition,hold_slack_ns,0.104826
dbf_partition,max_delays_ns,20
dbf_partition,period_ns,7.299
dbf_partition,power_mw,53.1955
dbf_partition,setup_slack_ns,0.163333
dbf_partition,synth_cells,36613
dbf_partition,timed_endpoints,21640
dbf_partition,wire_length_um,1.58807e+06
dbf_top,bench_element_msps,68.503
dbf_top,bench_latency_cycles,286
dbf_top,cell_area_um2,476897
dbf_top,core_area_um2,1.06464e+07
dbf_top,die_area_um2,1.07386e+07
dbf_top,excepted_endpoints,7020
dbf_top,exceptions,11
dbf_top,hold_slack_ns,0.039528
dbf_top,max_delays_ns,20
dbf_top,period_ns,7.299
dbf_top,power_mw,243.619
dbf_top,setup_slack_ns,0.449591
dbf_top,synth_cells,24610
dbf_top,timed_endpoints,21237
dbf_top,wire_length_um,1.93655e+06
