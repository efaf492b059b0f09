name,figure,value
dalyra_probe,bench_cycles,11525
dalyra_probe,bench_cycles_per_probe,8.588
dalyra_probe,bench_mbist_cycles,5136
dalyra_probe,bench_uncontended_reads,1296
dalyra_probe,bench_workload_end_ns,141102
dalyra_probe,bench_workload_start_ns,2802
dalyra_probe,cell_area_um2,238655
dalyra_probe,core_area_um2,403622
dalyra_probe,die_area_um2,416529
dalyra_probe,excepted_endpoints,0
dalyra_probe,exceptions,2
dalyra_probe,hold_slack_ns,0.100578
dalyra_probe,period_ns,12
dalyra_probe,power_mw,23.3682
dalyra_probe,setup_slack_ns,2.61797
dalyra_probe,synth_cells,18795
dalyra_probe,timed_endpoints,20854
dalyra_probe,wire_length_um,1.24261e+06
dalyra_rpc,bench_cycles,11525
dalyra_rpc,bench_cycles_per_probe,8.588
dalyra_rpc,bench_mbist_cycles,5136
dalyra_rpc,bench_uncontended_reads,1296
dalyra_rpc,bench_workload_end_ns,141102
dalyra_rpc,bench_workload_start_ns,2802
dalyra_rpc,cell_area_um2,477861
dalyra_rpc,core_area_um2,9.31547e+06
dalyra_rpc,die_area_um2,9.45526e+06
dalyra_rpc,excepted_endpoints,24
dalyra_rpc,exceptions,6
dalyra_rpc,hold_slack_ns,0.097567
dalyra_rpc,max_delays_ns,12
dalyra_rpc,period_ns,12
dalyra_rpc,power_mw,235.172
dalyra_rpc,setup_slack_ns,0.517501
dalyra_rpc,synth_cells,16973
dalyra_rpc,timed_endpoints,33900
dalyra_rpc,wire_length_um,4.56666e+06
