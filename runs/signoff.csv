name,figure,value
tcf,bench_clusters_per_cycle,1
tcf,bench_cycles,11297
tcf,cell_area_um2,1.34902e+06
tcf,core_area_um2,4.02364e+06
tcf,die_area_um2,4.13594e+06
tcf,excepted_endpoints,0
tcf,exceptions,2
tcf,hold_slack_ns,0.039851
tcf,period_ns,7.142
tcf,power_mw,54.6949
tcf,setup_slack_ns,0.34716
tcf,synth_cells,40321
tcf,timed_endpoints,94299
tcf,wire_length_um,4.71668e+06
