name,figure,value
pmu_tile,bench_packet_cycles,49
pmu_tile,cell_area_um2,5007.38
pmu_tile,core_area_um2,9887.16
pmu_tile,die_area_um2,10325.3
pmu_tile,excepted_endpoints,0
pmu_tile,exceptions,2
pmu_tile,hold_slack_ns,0.009831
pmu_tile,period_ns,0.666667
pmu_tile,power_mw,15.8958
pmu_tile,setup_slack_ns,0.014067
pmu_tile,synth_cells,27684
pmu_tile,timed_endpoints,30790
pmu_tile,wire_length_um,137664
