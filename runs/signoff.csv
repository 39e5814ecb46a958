name,figure,value
tudela_ir,bench_cycles,4984
tudela_ir,bench_enqueue_mfps,710.71
tudela_ir,bench_release_mfps,676.83
tudela_ir,cell_area_um2,8404.74
tudela_ir,core_area_um2,23185.4
tudela_ir,die_area_um2,24547.1
tudela_ir,excepted_endpoints,3404
tudela_ir,exceptions,11
tudela_ir,hold_slack_ns,0.003274
tudela_ir,max_delays_ns,12.2987
tudela_ir,period_ns,1.2987
tudela_ir,power_mw,95.717
tudela_ir,setup_slack_ns,0.051909
tudela_ir,synth_cells,46354
tudela_ir,timed_endpoints,44623
tudela_ir,wire_length_um,523072
