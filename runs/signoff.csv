name,figure,value
tudela_ir,bench_cycles,4984
tudela_ir,bench_enqueue_mfps,710.71
tudela_ir,bench_release_mfps,676.83
tudela_ir,cell_area_um2,8496.09
tudela_ir,core_area_um2,23185.4
tudela_ir,die_area_um2,24547.1
tudela_ir,excepted_endpoints,3546
tudela_ir,exceptions,11
tudela_ir,hold_slack_ns,0.001656
tudela_ir,max_delays_ns,12.2987
tudela_ir,period_ns,1.2987
tudela_ir,power_mw,96.1278
tudela_ir,setup_slack_ns,0.023404
tudela_ir,synth_cells,47130
tudela_ir,timed_endpoints,44623
tudela_ir,wire_length_um,531821
tudela_ir_eco,bench_cycles,4984
tudela_ir_eco,bench_enqueue_mfps,710.71
tudela_ir_eco,bench_release_mfps,676.83
tudela_ir_eco,cell_area_um2,8496.74
tudela_ir_eco,core_area_um2,23185.4
tudela_ir_eco,die_area_um2,24547.1
tudela_ir_eco,excepted_endpoints,3546
tudela_ir_eco,exceptions,11
tudela_ir_eco,hold_slack_ns,0.000444
tudela_ir_eco,max_delays_ns,12.25
tudela_ir_eco,period_ns,1.25
tudela_ir_eco,power_mw,98.6086
tudela_ir_eco,setup_slack_ns,0.009053
tudela_ir_eco,synth_cells,47130
tudela_ir_eco,timed_endpoints,44623
tudela_ir_eco,wire_length_um,531834
tudela_ir_g833,bench_cycles,4984
tudela_ir_g833,bench_enqueue_mfps,710.71
tudela_ir_g833,bench_release_mfps,676.83
tudela_ir_g833,cell_area_um2,8497.98
tudela_ir_g833,core_area_um2,23185.4
tudela_ir_g833,die_area_um2,24547.1
tudela_ir_g833,excepted_endpoints,3546
tudela_ir_g833,exceptions,11
tudela_ir_g833,hold_slack_ns,0.002302
tudela_ir_g833,max_delays_ns,12.2
tudela_ir_g833,period_ns,1.2
tudela_ir_g833,power_mw,101.282
tudela_ir_g833,setup_slack_ns,0.012137
tudela_ir_g833,synth_cells,47130
tudela_ir_g833,timed_endpoints,44623
tudela_ir_g833,wire_length_um,531843
tudela_ir_q48,bench_cycles,4925
tudela_ir_q48,bench_enqueue_mfps,746.6
tudela_ir_q48,bench_release_mfps,713.4
tudela_ir_q48,cell_area_um2,7077.1
tudela_ir_q48,core_area_um2,18735.7
tudela_ir_q48,die_area_um2,19962.5
tudela_ir_q48,excepted_endpoints,3218
tudela_ir_q48,exceptions,11
tudela_ir_q48,hold_slack_ns,0.000877
tudela_ir_q48,max_delays_ns,12.25
tudela_ir_q48,period_ns,1.25
tudela_ir_q48,power_mw,82.4492
tudela_ir_q48,setup_slack_ns,0.039661
tudela_ir_q48,synth_cells,39783
tudela_ir_q48,timed_endpoints,37071
tudela_ir_q48,wire_length_um,414309
