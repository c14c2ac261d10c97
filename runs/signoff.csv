name,figure,value
gim_proxy,bench_req_latency_cycles,14
gim_proxy,bench_throughput_pct,100
gim_proxy,cell_area_um2,17881.2
gim_proxy,core_area_um2,41660.9
gim_proxy,die_area_um2,42632
gim_proxy,excepted_endpoints,450
gim_proxy,exceptions,10
gim_proxy,hold_slack_ns,-0.016137
gim_proxy,max_delays_ns,1
gim_proxy,period_ns,1
gim_proxy,setup_slack_ns,-0.195586
gim_proxy,synth_cells,115200
gim_proxy,timed_endpoints,101274
gim_proxy,wire_length_um,1.09524e+06
