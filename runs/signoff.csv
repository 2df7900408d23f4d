name,figure,value
vbf_tile,bench_cycles,21721
vbf_tile,bench_latency_cycles,28
vbf_tile,bench_subcarrier_msps,62.5
vbf_tile,cell_area_um2,3334.08
vbf_tile,core_area_um2,4874.56
vbf_tile,die_area_um2,5049.11
vbf_tile,excepted_endpoints,0
vbf_tile,exceptions,2
vbf_tile,hold_slack_ns,0.009879
vbf_tile,period_ns,1
vbf_tile,power_mw,6.3462
vbf_tile,setup_slack_ns,0.094854
vbf_tile,synth_cells,20640
vbf_tile,timed_endpoints,9124
vbf_tile,wire_length_um,97663.8
vieste_bf,bench_cycles,21721
vieste_bf,bench_latency_cycles,28
vieste_bf,bench_subcarrier_msps,62.5
vieste_bf,cell_area_um2,4414.42
vieste_bf,core_area_um2,63646.2
vieste_bf,die_area_um2,67606.4
vieste_bf,excepted_endpoints,501
vieste_bf,exceptions,17
vieste_bf,hold_slack_ns,0.003599
vieste_bf,max_delays_ns,11
vieste_bf,period_ns,1
vieste_bf,power_mw,106.063
vieste_bf,setup_slack_ns,0.00872
vieste_bf,synth_cells,16913
vieste_bf,timed_endpoints,30668
vieste_bf,wire_length_um,604261
