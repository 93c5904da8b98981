name,figure,value
brocket_rdoq,bench_lane_throughput,1
brocket_rdoq,cell_area_um2,11961.3
brocket_rdoq,core_area_um2,32609.7
brocket_rdoq,die_area_um2,32609.7
brocket_rdoq,excepted_endpoints,4
brocket_rdoq,exceptions,4
brocket_rdoq,hold_slack_ns,0.008444
brocket_rdoq,max_delays_ns,1.111
brocket_rdoq,period_ns,1.111
brocket_rdoq,power_mw,67.9328
brocket_rdoq,setup_slack_ns,0.026703
brocket_rdoq,synth_cells,56893
brocket_rdoq,timed_endpoints,73558
brocket_rdoq,wire_length_um,399315
brocket_rdoq-final,bench_lane_throughput,1
brocket_rdoq-final,cell_area_um2,12228.2
brocket_rdoq-final,core_area_um2,32609.7
brocket_rdoq-final,die_area_um2,32609.7
brocket_rdoq-final,excepted_endpoints,4
brocket_rdoq-final,exceptions,4
brocket_rdoq-final,hold_slack_ns,0.00837
brocket_rdoq-final,max_delays_ns,1.111
brocket_rdoq-final,period_ns,1.111
brocket_rdoq-final,power_mw,68.5953
brocket_rdoq-final,setup_slack_ns,0.026188
brocket_rdoq-final,synth_cells,58537
brocket_rdoq-final,timed_endpoints,74218
brocket_rdoq-final,wire_length_um,405496
