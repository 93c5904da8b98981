name,figure,value
brocket_rdoq,bench_lane_throughput,1
brocket_rdoq,cell_area_um2,12058.5
brocket_rdoq,core_area_um2,32609.7
brocket_rdoq,die_area_um2,32609.7
brocket_rdoq,excepted_endpoints,4
brocket_rdoq,exceptions,4
brocket_rdoq,hold_slack_ns,0.00831
brocket_rdoq,max_delays_ns,1.111
brocket_rdoq,period_ns,1.111
brocket_rdoq,power_mw,67.9995
brocket_rdoq,setup_slack_ns,0.026714
brocket_rdoq,synth_cells,57014
brocket_rdoq,timed_endpoints,73558
brocket_rdoq,wire_length_um,400559
brocket_rdoq-final,bench_lane_throughput,1
brocket_rdoq-final,cell_area_um2,12325.3
brocket_rdoq-final,core_area_um2,32609.7
brocket_rdoq-final,die_area_um2,32609.7
brocket_rdoq-final,excepted_endpoints,4
brocket_rdoq-final,exceptions,4
brocket_rdoq-final,hold_slack_ns,0.008196
brocket_rdoq-final,max_delays_ns,1.111
brocket_rdoq-final,period_ns,1.111
brocket_rdoq-final,power_mw,68.6869
brocket_rdoq-final,setup_slack_ns,0.026205
brocket_rdoq-final,synth_cells,58366
brocket_rdoq-final,timed_endpoints,74218
brocket_rdoq-final,wire_length_um,406715
brocket_rdoq_1ghz,bench_lane_throughput,1
brocket_rdoq_1ghz,cell_area_um2,12097.4
brocket_rdoq_1ghz,core_area_um2,32609.7
brocket_rdoq_1ghz,die_area_um2,32609.7
brocket_rdoq_1ghz,excepted_endpoints,4
brocket_rdoq_1ghz,exceptions,4
brocket_rdoq_1ghz,hold_slack_ns,0.007388
brocket_rdoq_1ghz,max_delays_ns,1
brocket_rdoq_1ghz,period_ns,1
brocket_rdoq_1ghz,power_mw,75.9017
brocket_rdoq_1ghz,setup_slack_ns,0.023787
brocket_rdoq_1ghz,synth_cells,57445
brocket_rdoq_1ghz,timed_endpoints,73558
brocket_rdoq_1ghz,wire_length_um,393079
brocket_rdoq_4lane,bench_lane_throughput,0.92
brocket_rdoq_4lane,cell_area_um2,15652
brocket_rdoq_4lane,core_area_um2,43401.3
brocket_rdoq_4lane,die_area_um2,43401.3
brocket_rdoq_4lane,excepted_endpoints,4
brocket_rdoq_4lane,exceptions,4
brocket_rdoq_4lane,hold_slack_ns,0.007523
brocket_rdoq_4lane,max_delays_ns,1.111
brocket_rdoq_4lane,period_ns,1.111
brocket_rdoq_4lane,power_mw,89.2922
brocket_rdoq_4lane,setup_slack_ns,0.029849
brocket_rdoq_4lane,synth_cells,74277
brocket_rdoq_4lane,timed_endpoints,94362
brocket_rdoq_4lane,wire_length_um,547132
brocket_rdoq_4lane-recovered,bench_lane_throughput,0.92
brocket_rdoq_4lane-recovered,cell_area_um2,15022
brocket_rdoq_4lane-recovered,core_area_um2,43401.3
brocket_rdoq_4lane-recovered,die_area_um2,43401.3
brocket_rdoq_4lane-recovered,excepted_endpoints,4
brocket_rdoq_4lane-recovered,exceptions,4
brocket_rdoq_4lane-recovered,hold_slack_ns,0.005648
brocket_rdoq_4lane-recovered,max_delays_ns,1.111
brocket_rdoq_4lane-recovered,period_ns,1.111
brocket_rdoq_4lane-recovered,power_mw,87.2248
brocket_rdoq_4lane-recovered,setup_slack_ns,0.048677
brocket_rdoq_4lane-recovered,synth_cells,74277
brocket_rdoq_4lane-recovered,timed_endpoints,94362
brocket_rdoq_4lane-recovered,wire_length_um,549730
