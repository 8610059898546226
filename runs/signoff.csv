name,figure,value
aizpute_nhc,bench_banks,16
aizpute_nhc,bench_ingest_rate_pct,100
aizpute_nhc,bench_traffic_end_ns,20875.8
aizpute_nhc,bench_traffic_start_ns,10635.6
aizpute_nhc,bench_unit_drain_ns,1936
aizpute_nhc,cell_area_um2,8910.74
aizpute_nhc,core_area_um2,235309
aizpute_nhc,die_area_um2,236938
aizpute_nhc,excepted_endpoints,476
aizpute_nhc,exceptions,28
aizpute_nhc,hold_slack_ns,-0.178089
aizpute_nhc,max_delays_ns,1
aizpute_nhc,multicycles,27
aizpute_nhc,period_ns,1
aizpute_nhc,power_mw,219.421
aizpute_nhc,setup_slack_ns,-0.006401
aizpute_nhc,synth_cells,32623
aizpute_nhc,timed_endpoints,40924
aizpute_nhc,unit_drain_at_16_banks_ns,1936
aizpute_nhc,wire_length_um,1.86676e+06
nhc_port,bench_banks,16
nhc_port,bench_ingest_rate_pct,100
nhc_port,bench_traffic_end_ns,20875.8
nhc_port,bench_traffic_start_ns,10635.6
nhc_port,bench_unit_drain_ns,1936
nhc_port,cell_area_um2,5143.02
nhc_port,core_area_um2,9316.27
nhc_port,die_area_um2,9792.16
nhc_port,excepted_endpoints,2132
nhc_port,exceptions,20
nhc_port,hold_slack_ns,0.002931
nhc_port,max_delays_ns,1
nhc_port,multicycles,-1
nhc_port,period_ns,1
nhc_port,power_mw,5.76313
nhc_port,setup_slack_ns,0.011674
nhc_port,synth_cells,26850
nhc_port,timed_endpoints,31945
nhc_port,wire_length_um,194715
