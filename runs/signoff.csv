name,figure,value
gim_proxy,bench_req_latency_cycles,14
gim_proxy,bench_throughput_pct,100
gim_proxy,cell_area_um2,19252.5
gim_proxy,core_area_um2,42231.8
gim_proxy,die_area_um2,43218
gim_proxy,excepted_endpoints,452
gim_proxy,exceptions,11
gim_proxy,hold_slack_ns,0.001981
gim_proxy,max_delays_ns,1
gim_proxy,period_ns,1
gim_proxy,power_mw,197.394
gim_proxy,setup_slack_ns,0.012971
gim_proxy,synth_cells,123350
gim_proxy,timed_endpoints,106670
gim_proxy,wire_length_um,1.25141e+06
