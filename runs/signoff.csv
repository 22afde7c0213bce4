name,figure,value
dsr_chip,bench_latency_clocks,20
dsr_chip,bench_throughput_mpixel_s,100
dsr_chip,cell_area_um2,1.16995e+06
dsr_chip,core_area_um2,7.17763e+06
dsr_chip,die_area_um2,1.22641e+07
dsr_chip,excepted_endpoints,25948
dsr_chip,exceptions,20
dsr_chip,hold_slack_ns,0.085565
dsr_chip,latency_spread_clocks,0
dsr_chip,max_delays_ns,10
dsr_chip,period_ns,10
dsr_chip,power_mw,84.712
dsr_chip,setup_slack_ns,0.042004
dsr_chip,synth_cells,49543
dsr_chip,timed_endpoints,96493
dsr_chip,wire_length_um,3.94194e+06
dsr_chip_110,bench_latency_clocks,20
dsr_chip_110,bench_throughput_mpixel_s,110
dsr_chip_110,cell_area_um2,1.16995e+06
dsr_chip_110,core_area_um2,7.17763e+06
dsr_chip_110,die_area_um2,1.22641e+07
dsr_chip_110,excepted_endpoints,25948
dsr_chip_110,exceptions,20
dsr_chip_110,hold_slack_ns,0.085565
dsr_chip_110,latency_spread_clocks,0
dsr_chip_110,max_delays_ns,19.0909
dsr_chip_110,period_ns,9.0909
dsr_chip_110,power_mw,92.6468
dsr_chip_110,setup_slack_ns,0.042004
dsr_chip_110,synth_cells,49543
dsr_chip_110,timed_endpoints,96493
dsr_chip_110,wire_length_um,3.94194e+06
