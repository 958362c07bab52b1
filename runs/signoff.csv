name,figure,value
module_receiver,bench_blocks_per_kcycle,861
module_receiver,bench_latency_cycles,12
module_receiver,cell_area_um2,4672.5
module_receiver,core_area_um2,6561.23
module_receiver,die_area_um2,6753.46
module_receiver,excepted_endpoints,1128
module_receiver,exceptions,12
module_receiver,hold_slack_ns,0.009587
module_receiver,max_delays_ns,1.2
module_receiver,period_ns,0.88889
module_receiver,power_mw,11.1457
module_receiver,setup_slack_ns,0.069724
module_receiver,synth_cells,21546
module_receiver,timed_endpoints,29186
module_receiver,wire_length_um,119807
salmon_gbx,bench_blocks_per_kcycle,861
salmon_gbx,bench_latency_cycles,12
salmon_gbx,cell_area_um2,6769.65
salmon_gbx,core_area_um2,105221
salmon_gbx,die_area_um2,108742
salmon_gbx,excepted_endpoints,224
salmon_gbx,exceptions,15
salmon_gbx,hold_slack_ns,0.005027
salmon_gbx,max_delays_ns,0.4
salmon_gbx,period_ns,0.88889
salmon_gbx,power_mw,189.612
salmon_gbx,setup_slack_ns,-0.114461
salmon_gbx,synth_cells,28594
salmon_gbx,timed_endpoints,46282
salmon_gbx,wire_length_um,1.38165e+06
