name,figure,value
dsr_chip,bench_latency_clocks,20
dsr_chip,bench_throughput_mpixel_s,100
dsr_chip,cell_area_um2,1.1233e+06
dsr_chip,core_area_um2,7.17763e+06
dsr_chip,die_area_um2,1.22641e+07
dsr_chip,excepted_endpoints,25022
dsr_chip,exceptions,20
dsr_chip,hold_slack_ns,0.066984
dsr_chip,latency_spread_clocks,0
dsr_chip,max_delays_ns,10
dsr_chip,period_ns,10
dsr_chip,power_mw,80.4306
dsr_chip,setup_slack_ns,0.022712
dsr_chip,synth_cells,49219
dsr_chip,timed_endpoints,93109
dsr_chip,wire_length_um,3.82562e+06
dsr_chip_110,bench_latency_clocks,20
dsr_chip_110,bench_throughput_mpixel_s,110
