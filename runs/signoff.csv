name,figure,value
tcf,bench_clusters_per_cycle,1
tcf,bench_cycles,34249
tcf,bench_seeds_dropped,0
tcf,bench_steady_end_ns,241375
tcf,bench_steady_start_ns,219949
tcf,bench_tracklet_overflow,498
tcf,bench_tracklets_missed,0
tcf,cell_area_um2,1.71262e+06
tcf,core_area_um2,4.02364e+06
tcf,die_area_um2,4.13594e+06
tcf,excepted_endpoints,0
tcf,exceptions,2
tcf,hold_slack_ns,0.129368
tcf,period_ns,7.142
tcf,power_mw,174.546
tcf,setup_slack_ns,0.341147
tcf,synth_cells,52216
tcf,timed_endpoints,113607
tcf,wire_length_um,5.82422e+06
tcf28,bench_clusters_per_cycle,1
tcf28,bench_cycles,41267
tcf28,bench_seeds_dropped,0
tcf28,bench_steady_end_ns,291026
tcf28,bench_steady_start_ns,261029
tcf28,bench_tracklet_overflow,498
tcf28,bench_tracklets_missed,0
tcf28,cell_area_um2,1.92823e+06
tcf28,core_area_um2,4.91717e+06
tcf28,die_area_um2,5.04119e+06
tcf28,excepted_endpoints,0
tcf28,exceptions,2
tcf28,hold_slack_ns,0.131259
tcf28,period_ns,7.142
tcf28,power_mw,184.618
tcf28,setup_slack_ns,0.109338
tcf28,synth_cells,59210
tcf28,timed_endpoints,129771
tcf28,wire_length_um,6.75645e+06
tcf_eco1,bench_clusters_per_cycle,1
tcf_eco1,bench_cycles,34249
tcf_eco1,bench_seeds_dropped,0
tcf_eco1,bench_steady_end_ns,241375
tcf_eco1,bench_steady_start_ns,219949
tcf_eco1,bench_tracklets_missed,0
tcf_eco1,cell_area_um2,1.65812e+06
tcf_eco1,core_area_um2,4.02364e+06
tcf_eco1,die_area_um2,4.13594e+06
tcf_eco1,excepted_endpoints,0
tcf_eco1,exceptions,2
tcf_eco1,hold_slack_ns,0.05465
tcf_eco1,period_ns,7.142
tcf_eco1,power_mw,170.705
tcf_eco1,setup_slack_ns,0.39349
tcf_eco1,synth_cells,50423
tcf_eco1,timed_endpoints,112329
tcf_eco1,wire_length_um,5.68034e+06
tcf_eco2,bench_clusters_per_cycle,1
tcf_eco2,bench_cycles,34249
tcf_eco2,bench_seeds_dropped,0
tcf_eco2,bench_steady_end_ns,241375
tcf_eco2,bench_steady_start_ns,219949
tcf_eco2,bench_tracklet_overflow,498
tcf_eco2,bench_tracklets_missed,0
tcf_eco2,cell_area_um2,1.6591e+06
tcf_eco2,core_area_um2,4.02364e+06
tcf_eco2,die_area_um2,4.13594e+06
tcf_eco2,excepted_endpoints,0
tcf_eco2,exceptions,2
tcf_eco2,hold_slack_ns,0.054684
tcf_eco2,period_ns,7.142
tcf_eco2,power_mw,170.737
tcf_eco2,setup_slack_ns,0.059122
tcf_eco2,synth_cells,50733
tcf_eco2,timed_endpoints,112329
tcf_eco2,wire_length_um,5.6921e+06
tcf_eco3,bench_clusters_per_cycle,1
tcf_eco3,bench_cycles,34249
tcf_eco3,bench_seeds_dropped,0
tcf_eco3,bench_steady_end_ns,241375
tcf_eco3,bench_steady_start_ns,219949
tcf_eco3,bench_tracklet_overflow,498
tcf_eco3,bench_tracklets_missed,0
tcf_eco3,cell_area_um2,1.65986e+06
tcf_eco3,core_area_um2,4.02364e+06
tcf_eco3,die_area_um2,4.13594e+06
tcf_eco3,excepted_endpoints,0
tcf_eco3,exceptions,2
tcf_eco3,hold_slack_ns,0.054684
tcf_eco3,period_ns,7.142
tcf_eco3,power_mw,170.799
tcf_eco3,setup_slack_ns,0.059122
tcf_eco3,synth_cells,50698
tcf_eco3,timed_endpoints,112401
tcf_eco3,wire_length_um,5.69451e+06
