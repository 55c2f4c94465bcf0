name,figure,value
fulmar,bench_decision_latency,17
fulmar,bench_window_cycles,16
fulmar,cell_area_um2,1.22195e+06
fulmar,core_area_um2,3.76558e+06
fulmar,die_area_um2,3.85117e+06
fulmar,excepted_endpoints,5310
fulmar,exceptions,6
fulmar,hold_slack_ns,0.113684
fulmar,max_delays_ns,8.696
fulmar,period_ns,8.696
fulmar,power_mw,59.4448
fulmar,setup_slack_ns,0.710387
fulmar,synth_cells,57204
fulmar,timed_endpoints,46362
fulmar,wire_length_um,4.58451e+06
fulmar_130,bench_decision_latency,17
fulmar_130,bench_window_cycles,16
fulmar_130,cell_area_um2,1.28343e+06
fulmar_130,core_area_um2,3.76558e+06
fulmar_130,die_area_um2,3.85117e+06
fulmar_130,excepted_endpoints,5254
fulmar_130,exceptions,6
fulmar_130,hold_slack_ns,0.115122
fulmar_130,max_delays_ns,7.692
fulmar_130,period_ns,7.692
fulmar_130,power_mw,67.1815
fulmar_130,setup_slack_ns,0.394315
fulmar_130,synth_cells,56688
fulmar_130,timed_endpoints,46362
fulmar_130,wire_length_um,4.68918e+06
fulmar_compact,bench_decision_latency,17
fulmar_compact,bench_window_cycles,16
fulmar_compact,cell_area_um2,1.25551e+06
fulmar_compact,core_area_um2,3.02789e+06
fulmar_compact,die_area_um2,3.10469e+06
fulmar_compact,die_aspect,1.39265
fulmar_compact,excepted_endpoints,5334
fulmar_compact,exceptions,6
fulmar_compact,hold_slack_ns,0.121688
fulmar_compact,max_delays_ns,8.696
fulmar_compact,period_ns,8.696
fulmar_compact,power_mw,59.2057
fulmar_compact,setup_slack_ns,1.01622
fulmar_compact,synth_cells,57315
fulmar_compact,timed_endpoints,46514
fulmar_compact,wire_length_um,4.36815e+06
fulmar_compact_r2,bench_decision_latency,17
fulmar_compact_r2,bench_window_cycles,16
fulmar_compact_r2,cell_area_um2,1.25551e+06
fulmar_compact_r2,core_area_um2,3.02789e+06
fulmar_compact_r2,die_area_um2,3.10469e+06
fulmar_compact_r2,die_aspect,1.39265
fulmar_compact_r2,excepted_endpoints,5336
fulmar_compact_r2,exceptions,6
fulmar_compact_r2,hold_slack_ns,0.121688
fulmar_compact_r2,max_delays_ns,8.696
fulmar_compact_r2,period_ns,8.696
fulmar_compact_r2,power_mw,59.207
fulmar_compact_r2,setup_slack_ns,1.01622
fulmar_compact_r2,synth_cells,57179
fulmar_compact_r2,timed_endpoints,46515
fulmar_compact_r2,wire_length_um,4.37094e+06
fulmar_compact_r3,bench_decision_latency,17
fulmar_compact_r3,bench_window_cycles,16
fulmar_compact_r3,cell_area_um2,1.19714e+06
fulmar_compact_r3,core_area_um2,3.02789e+06
fulmar_compact_r3,die_area_um2,3.10469e+06
fulmar_compact_r3,die_aspect,1.39265
fulmar_compact_r3,excepted_endpoints,3684
fulmar_compact_r3,exceptions,6
fulmar_compact_r3,hold_slack_ns,0.115862
fulmar_compact_r3,max_delays_ns,8.696
fulmar_compact_r3,period_ns,8.696
fulmar_compact_r3,power_mw,34.0696
fulmar_compact_r3,setup_slack_ns,0.826897
fulmar_compact_r3,synth_cells,51602
fulmar_compact_r3,timed_endpoints,46652
fulmar_compact_r3,wire_length_um,4.31169e+06
fulmar_compact_r4,bench_decision_latency,17
fulmar_compact_r4,bench_window_cycles,16
fulmar_compact_r4,cell_area_um2,1.19688e+06
fulmar_compact_r4,core_area_um2,3.02789e+06
fulmar_compact_r4,die_area_um2,3.10469e+06
fulmar_compact_r4,die_aspect,1.39265
fulmar_compact_r4,excepted_endpoints,3660
fulmar_compact_r4,exceptions,6
fulmar_compact_r4,hold_slack_ns,0.115871
fulmar_compact_r4,max_delays_ns,8.696
fulmar_compact_r4,period_ns,8.696
fulmar_compact_r4,power_mw,34.0418
fulmar_compact_r4,setup_slack_ns,0.826898
fulmar_compact_r4,synth_cells,53969
fulmar_compact_r4,timed_endpoints,46628
fulmar_compact_r4,wire_length_um,4.31191e+06
fulmar_eco,bench_decision_latency,17
fulmar_eco,bench_window_cycles,16
fulmar_eco,cell_area_um2,1.24459e+06
fulmar_eco,core_area_um2,3.76558e+06
fulmar_eco,die_area_um2,3.85117e+06
fulmar_eco,excepted_endpoints,5310
fulmar_eco,exceptions,6
fulmar_eco,hold_slack_ns,0.110407
fulmar_eco,max_delays_ns,8.696
fulmar_eco,period_ns,8.696
fulmar_eco,power_mw,60.067
fulmar_eco,setup_slack_ns,0.692939
fulmar_eco,synth_cells,57204
fulmar_eco,timed_endpoints,46362
fulmar_eco,wire_length_um,4.61638e+06
