name,figure,value
nhc_port,bench_banks,16
nhc_port,bench_ingest_rate_pct,100
nhc_port,bench_traffic_end_ns,20875.8
nhc_port,bench_traffic_start_ns,10635.6
nhc_port,bench_unit_drain_ns,1936
nhc_port,cell_area_um2,5398.87
nhc_port,core_area_um2,7860.6
nhc_port,die_area_um2,8308.5
nhc_port,excepted_endpoints,2080
nhc_port,exceptions,20
nhc_port,hold_slack_ns,0.003522
nhc_port,max_delays_ns,1
nhc_port,multicycles,-1
nhc_port,period_ns,1
nhc_port,power_mw,5.46575
nhc_port,setup_slack_ns,-0.016748
nhc_port,synth_cells,25962
nhc_port,timed_endpoints,30717
nhc_port,wire_length_um,178014
