name,figure,value
brocket_rdoq,bench_lane_throughput,1
brocket_rdoq,cell_area_um2,11678.1
brocket_rdoq,core_area_um2,32609.7
brocket_rdoq,die_area_um2,32609.7
brocket_rdoq,excepted_endpoints,4
brocket_rdoq,exceptions,4
brocket_rdoq,hold_slack_ns,0.006982
brocket_rdoq,max_delays_ns,1.111
brocket_rdoq,period_ns,1.111
brocket_rdoq,power_mw,67.2349
brocket_rdoq,setup_slack_ns,0.033119
brocket_rdoq,synth_cells,53778
brocket_rdoq,timed_endpoints,73588
brocket_rdoq,wire_length_um,389444
