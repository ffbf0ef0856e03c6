name,figure,value
muskie_sync,bench_acq_cycles,6686
muskie_sync,bench_contended_latency_cycles,6015
muskie_sync,bench_latency_cycles,298
muskie_sync,bench_search_cycles,486
muskie_sync,cell_area_um2,1.51028e+06
muskie_sync,core_area_um2,3.31002e+06
muskie_sync,die_area_um2,3.39096e+06
muskie_sync,excepted_endpoints,200
muskie_sync,exceptions,11
muskie_sync,hold_slack_ns,0.037213
muskie_sync,max_delays_ns,7.142
muskie_sync,period_ns,7.142
muskie_sync,power_mw,26.441
muskie_sync,setup_slack_ns,0.187267
muskie_sync,synth_cells,59023
muskie_sync,timed_endpoints,71627
muskie_sync,wire_length_um,3.77609e+06
muskie_sync-eco,bench_acq_cycles,6444
muskie_sync-eco,bench_contended_latency_cycles,5808
muskie_sync-eco,bench_latency_cycles,269
muskie_sync-eco,bench_search_cycles,465
muskie_sync-eco,cell_area_um2,1.46705e+06
muskie_sync-eco,core_area_um2,4.05524e+06
muskie_sync-eco,die_area_um2,4.14478e+06
muskie_sync-eco,excepted_endpoints,204
muskie_sync-eco,exceptions,12
muskie_sync-eco,hold_slack_ns,0.058062
muskie_sync-eco,max_delays_ns,8.695
muskie_sync-eco,period_ns,8.695
muskie_sync-eco,power_mw,55.0589
muskie_sync-eco,setup_slack_ns,1.23973
muskie_sync-eco,synth_cells,60680
muskie_sync-eco,timed_endpoints,67060
muskie_sync-eco,wire_length_um,3.87529e+06
muskie_sync-eco12,bench_acq_cycles,6444
muskie_sync-eco12,bench_contended_latency_cycles,5808
muskie_sync-eco12,bench_latency_cycles,269
muskie_sync-eco12,bench_search_cycles,465
muskie_sync-eco12,cell_area_um2,1.43835e+06
muskie_sync-eco12,core_area_um2,4.05524e+06
muskie_sync-eco12,die_area_um2,4.14478e+06
muskie_sync-eco12,excepted_endpoints,204
muskie_sync-eco12,exceptions,12
muskie_sync-eco12,hold_slack_ns,0.07115
muskie_sync-eco12,max_delays_ns,8.695
muskie_sync-eco12,period_ns,8.695
muskie_sync-eco12,power_mw,23.1197
muskie_sync-eco12,setup_slack_ns,1.0213
muskie_sync-eco12,synth_cells,55997
muskie_sync-eco12,timed_endpoints,67296
muskie_sync-eco12,wire_length_um,3.9393e+06
muskie_sync-eco20,bench_acq_cycles,6444
muskie_sync-eco20,bench_contended_latency_cycles,5808
muskie_sync-eco20,bench_latency_cycles,269
muskie_sync-eco20,bench_search_cycles,465
muskie_sync-eco20,cell_area_um2,1.42519e+06
muskie_sync-eco20,core_area_um2,3.31002e+06
muskie_sync-eco20,die_area_um2,3.39096e+06
muskie_sync-eco20,excepted_endpoints,210
muskie_sync-eco20,exceptions,12
muskie_sync-eco20,hold_slack_ns,0.073216
muskie_sync-eco20,max_delays_ns,8.695
muskie_sync-eco20,period_ns,8.695
muskie_sync-eco20,power_mw,20.9159
muskie_sync-eco20,setup_slack_ns,1.09566
muskie_sync-eco20,synth_cells,55824
muskie_sync-eco20,timed_endpoints,67270
muskie_sync-eco20,wire_length_um,3.54755e+06
muskie_sync-eco30,bench_acq_cycles,6686
muskie_sync-eco30,bench_contended_latency_cycles,6073
muskie_sync-eco30,bench_latency_cycles,302
muskie_sync-eco30,bench_search_cycles,486
muskie_sync-eco30,cell_area_um2,1.49428e+06
muskie_sync-eco30,core_area_um2,3.31002e+06
muskie_sync-eco30,die_area_um2,3.39096e+06
muskie_sync-eco30,excepted_endpoints,210
muskie_sync-eco30,exceptions,12
muskie_sync-eco30,hold_slack_ns,0.063628
muskie_sync-eco30,max_delays_ns,7.142
muskie_sync-eco30,period_ns,7.142
muskie_sync-eco30,power_mw,26.5624
muskie_sync-eco30,setup_slack_ns,0.182212
muskie_sync-eco30,synth_cells,58494
muskie_sync-eco30,timed_endpoints,71282
muskie_sync-eco30,wire_length_um,3.64115e+06
muskie_sync-eco40,bench_acq_cycles,6686
muskie_sync-eco40,bench_contended_latency_cycles,6073
muskie_sync-eco40,bench_latency_cycles,302
muskie_sync-eco40,bench_search_cycles,486
muskie_sync-eco40,cell_area_um2,1.49593e+06
muskie_sync-eco40,core_area_um2,3.31002e+06
muskie_sync-eco40,die_area_um2,3.39096e+06
muskie_sync-eco40,excepted_endpoints,202
muskie_sync-eco40,exceptions,11
muskie_sync-eco40,hold_slack_ns,0.011833
muskie_sync-eco40,max_delays_ns,7.142
muskie_sync-eco40,period_ns,7.142
muskie_sync-eco40,power_mw,26.0079
muskie_sync-eco40,setup_slack_ns,0.102573
muskie_sync-eco40,synth_cells,58743
muskie_sync-eco40,timed_endpoints,71352
muskie_sync-eco40,wire_length_um,3.78662e+06
muskie_sync-r30,bench_acq_cycles,6686
muskie_sync-r30,bench_contended_latency_cycles,6073
muskie_sync-r30,bench_latency_cycles,302
muskie_sync-r30,bench_search_cycles,486
muskie_sync-r30,cell_area_um2,1.49428e+06
muskie_sync-r30,core_area_um2,3.31002e+06
muskie_sync-r30,die_area_um2,3.39096e+06
muskie_sync-r30,excepted_endpoints,210
muskie_sync-r30,exceptions,12
muskie_sync-r30,hold_slack_ns,0.063626
muskie_sync-r30,max_delays_ns,7.142
muskie_sync-r30,period_ns,7.142
muskie_sync-r30,power_mw,26.5622
muskie_sync-r30,setup_slack_ns,0.18222
muskie_sync-r30,synth_cells,58494
muskie_sync-r30,timed_endpoints,71282
muskie_sync-r30,wire_length_um,3.64099e+06
muskie_sync-r31,bench_acq_cycles,6686
muskie_sync-r31,bench_contended_latency_cycles,6073
muskie_sync-r31,bench_latency_cycles,302
muskie_sync-r31,bench_search_cycles,486
muskie_sync-r31,cell_area_um2,1.49428e+06
muskie_sync-r31,core_area_um2,3.31002e+06
muskie_sync-r31,die_area_um2,3.39096e+06
muskie_sync-r31,excepted_endpoints,210
muskie_sync-r31,exceptions,12
muskie_sync-r31,hold_slack_ns,0.0638
muskie_sync-r31,max_delays_ns,7.142
muskie_sync-r31,period_ns,7.142
muskie_sync-r31,power_mw,26.5676
muskie_sync-r31,setup_slack_ns,0.181696
muskie_sync-r31,synth_cells,58472
muskie_sync-r31,timed_endpoints,71282
muskie_sync-r31,wire_length_um,3.64573e+06
muskie_sync_512,bench_acq_cycles,6686
muskie_sync_512,bench_contended_latency_cycles,6015
muskie_sync_512,bench_latency_cycles,298
muskie_sync_512,bench_search_cycles,486
muskie_sync_512,cell_area_um2,1.49829e+06
muskie_sync_512,core_area_um2,3.31002e+06
muskie_sync_512,die_area_um2,3.39096e+06
muskie_sync_512,excepted_endpoints,200
muskie_sync_512,exceptions,11
muskie_sync_512,hold_slack_ns,0.056651
muskie_sync_512,max_delays_ns,7.142
muskie_sync_512,period_ns,7.142
muskie_sync_512,power_mw,26.347
muskie_sync_512,setup_slack_ns,0.386676
muskie_sync_512,synth_cells,59135
muskie_sync_512,timed_endpoints,71922
muskie_sync_512,wire_length_um,3.69559e+06
muskie_sync_512-eco40,bench_acq_cycles,6686
muskie_sync_512-eco40,bench_contended_latency_cycles,6073
muskie_sync_512-eco40,bench_latency_cycles,302
muskie_sync_512-eco40,bench_search_cycles,486
muskie_sync_512-eco40,cell_area_um2,1.50429e+06
muskie_sync_512-eco40,core_area_um2,3.31002e+06
muskie_sync_512-eco40,die_area_um2,3.39096e+06
muskie_sync_512-eco40,excepted_endpoints,202
muskie_sync_512-eco40,exceptions,11
muskie_sync_512-eco40,hold_slack_ns,0.065681
muskie_sync_512-eco40,max_delays_ns,7.142
muskie_sync_512-eco40,period_ns,7.142
muskie_sync_512-eco40,power_mw,26.8828
muskie_sync_512-eco40,setup_slack_ns,0.224949
muskie_sync_512-eco40,synth_cells,58791
muskie_sync_512-eco40,timed_endpoints,71647
muskie_sync_512-eco40,wire_length_um,3.67512e+06
