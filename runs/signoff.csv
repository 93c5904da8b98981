name,figure,value
brocket_rdoq,bench_lane_throughput,1
brocket_rdoq,cell_area_um2,11532.5
brocket_rdoq,core_area_um2,32609.7
brocket_rdoq,die_area_um2,32609.7
brocket_rdoq,excepted_endpoints,4
brocket_rdoq,exceptions,4
brocket_rdoq,hold_slack_ns,0.005571
brocket_rdoq,max_delays_ns,1.111
brocket_rdoq,period_ns,1.111
brocket_rdoq,power_mw,66.9426
brocket_rdoq,setup_slack_ns,0.028866
brocket_rdoq,synth_cells,57223
brocket_rdoq,timed_endpoints,73750
brocket_rdoq,wire_length_um,385849
brocket_rdoq-final,bench_lane_throughput,1
brocket_rdoq-final,cell_area_um2,11837.4
brocket_rdoq-final,core_area_um2,32609.7
brocket_rdoq-final,die_area_um2,32609.7
brocket_rdoq-final,excepted_endpoints,4
brocket_rdoq-final,exceptions,4
brocket_rdoq-final,hold_slack_ns,0.005113
brocket_rdoq-final,max_delays_ns,1.111
brocket_rdoq-final,period_ns,1.111
brocket_rdoq-final,power_mw,67.8236
brocket_rdoq-final,setup_slack_ns,0.030967
brocket_rdoq-final,synth_cells,58658
brocket_rdoq-final,timed_endpoints,74410
brocket_rdoq-final,wire_length_um,403441
brocket_rdoq_1ghz,bench_lane_throughput,1
brocket_rdoq_1ghz,cell_area_um2,12185.6
brocket_rdoq_1ghz,core_area_um2,32609.7
brocket_rdoq_1ghz,die_area_um2,32609.7
brocket_rdoq_1ghz,excepted_endpoints,4
brocket_rdoq_1ghz,exceptions,4
brocket_rdoq_1ghz,hold_slack_ns,0.007158
brocket_rdoq_1ghz,max_delays_ns,1
brocket_rdoq_1ghz,period_ns,1
brocket_rdoq_1ghz,power_mw,76.0995
brocket_rdoq_1ghz,setup_slack_ns,0.027254
brocket_rdoq_1ghz,synth_cells,57595
brocket_rdoq_1ghz,timed_endpoints,73750
brocket_rdoq_1ghz,wire_length_um,395253
brocket_rdoq_4lane,bench_lane_throughput,0.92
brocket_rdoq_4lane,cell_area_um2,15846.2
brocket_rdoq_4lane,core_area_um2,43401.3
brocket_rdoq_4lane,die_area_um2,43401.3
brocket_rdoq_4lane,excepted_endpoints,4
brocket_rdoq_4lane,exceptions,4
brocket_rdoq_4lane,hold_slack_ns,0.007985
brocket_rdoq_4lane,max_delays_ns,1.111
brocket_rdoq_4lane,period_ns,1.111
brocket_rdoq_4lane,power_mw,89.0095
brocket_rdoq_4lane,setup_slack_ns,0.031879
brocket_rdoq_4lane,synth_cells,74814
brocket_rdoq_4lane,timed_endpoints,94618
brocket_rdoq_4lane,wire_length_um,543189
brocket_rdoq_4lane-recovered,bench_lane_throughput,0.92
brocket_rdoq_4lane-recovered,cell_area_um2,15150.9
brocket_rdoq_4lane-recovered,core_area_um2,43401.3
brocket_rdoq_4lane-recovered,die_area_um2,43401.3
brocket_rdoq_4lane-recovered,excepted_endpoints,4
brocket_rdoq_4lane-recovered,exceptions,4
brocket_rdoq_4lane-recovered,hold_slack_ns,0.00467
brocket_rdoq_4lane-recovered,max_delays_ns,1.111
brocket_rdoq_4lane-recovered,period_ns,1.111
brocket_rdoq_4lane-recovered,power_mw,87.2494
brocket_rdoq_4lane-recovered,setup_slack_ns,0.054157
brocket_rdoq_4lane-recovered,synth_cells,74814
brocket_rdoq_4lane-recovered,timed_endpoints,94618
brocket_rdoq_4lane-recovered,wire_length_um,532851
