name,figure,value
dalyra_probe,bench_cycles,12473
dalyra_probe,bench_cycles_per_probe,9.294
dalyra_probe,bench_mbist_cycles,5136
dalyra_probe,bench_workload_end_ns,152478
dalyra_probe,bench_workload_start_ns,2802
dalyra_probe,cell_area_um2,235541
dalyra_probe,core_area_um2,403622
dalyra_probe,die_area_um2,416529
dalyra_probe,excepted_endpoints,0
dalyra_probe,exceptions,2
dalyra_probe,hold_slack_ns,0.09957
dalyra_probe,period_ns,12
dalyra_probe,power_mw,21.9662
dalyra_probe,setup_slack_ns,2.61042
dalyra_probe,synth_cells,18795
dalyra_probe,timed_endpoints,20700
dalyra_probe,wire_length_um,1.22983e+06
