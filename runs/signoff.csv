name,figure,value
pmu_tile,bench_packet_cycles,49
pmu_tile,cell_area_um2,5093
pmu_tile,core_area_um2,9887.16
pmu_tile,die_area_um2,10325.3
pmu_tile,excepted_endpoints,0
pmu_tile,exceptions,2
pmu_tile,hold_slack_ns,0.008012
pmu_tile,period_ns,0.666667
pmu_tile,power_mw,8.38555
pmu_tile,setup_slack_ns,0.0226
pmu_tile,synth_cells,29016
pmu_tile,timed_endpoints,31026
pmu_tile,wire_length_um,157521
pmu_top,bench_drain_cycles,392
pmu_top,bench_skipped_snapshots,0
pmu_top,bench_trigger_load_cycles,4
pmu_top,cell_area_um2,3539.35
pmu_top,core_area_um2,106673
pmu_top,die_area_um2,107473
pmu_top,excepted_endpoints,270
pmu_top,exceptions,8
pmu_top,hold_slack_ns,0.01674
pmu_top,max_delays_ns,2.6
pmu_top,period_ns,0.666667
pmu_top,power_mw,95.8331
pmu_top,setup_slack_ns,0.016104
pmu_top,synth_cells,12549
pmu_top,timed_endpoints,21906
pmu_top,wire_length_um,298717
