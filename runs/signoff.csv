name,figure,value
pmu,bench_drain_cycles,32
pmu,bench_l2_request_rate,1
pmu,bench_lookup_latency,3
pmu,bench_snoop_latency,3
pmu,bench_snoop_request_rate,1
pmu,cell_area_um2,8869.16
pmu,core_area_um2,30717.3
pmu,die_area_um2,31797.4
pmu,excepted_endpoints,308
pmu,exceptions,20
pmu,hold_slack_ns,0.004877
pmu,max_delays_ns,11.2195
pmu,period_ns,1.2195
pmu,power_mw,46.9248
pmu,setup_slack_ns,0.021765
pmu,synth_cells,54699
pmu,timed_endpoints,48156
pmu,wire_length_um,519945
pmu_eco,bench_drain_cycles,32
pmu_eco,bench_l2_request_rate,1
pmu_eco,bench_lookup_latency,3
pmu_eco,bench_snoop_latency,3
pmu_eco,bench_snoop_request_rate,1
pmu_eco,cell_area_um2,8872.99
pmu_eco,changed_share,0.00204911
pmu_eco,core_area_um2,30717.3
pmu_eco,die_area_um2,31797.4
pmu_eco,excepted_endpoints,308
pmu_eco,exceptions,20
pmu_eco,hold_slack_ns,0.004587
pmu_eco,max_delays_ns,12.396
pmu_eco,period_ns,1.1765
pmu_eco,power_mw,47.7652
pmu_eco,setup_slack_ns,0.02417
pmu_eco,synth_cells,54699
pmu_eco,timed_endpoints,48156
pmu_eco,wire_length_um,519466
pmu_meco,bench_drain_cycles,32
pmu_meco,bench_l2_request_rate,1
pmu_meco,bench_lookup_latency,3
pmu_meco,bench_snoop_latency,3
pmu_meco,bench_snoop_request_rate,1
pmu_meco,cell_area_um2,8695.41
pmu_meco,core_area_um2,30717.3
pmu_meco,die_area_um2,31797.4
pmu_meco,excepted_endpoints,308
pmu_meco,exceptions,20
pmu_meco,hold_slack_ns,0.005156
pmu_meco,max_delays_ns,12.396
pmu_meco,period_ns,1.1765
pmu_meco,power_mw,47.1424
pmu_meco,setup_slack_ns,0.012854
pmu_meco,synth_cells,54179
pmu_meco,timed_endpoints,46494
pmu_meco,wire_length_um,509456
