name,figure,value
beam_partition,bench_ensemble_cycles,45035
beam_partition,bench_full_load_end_ns,740615
beam_partition,bench_full_load_start_ns,490615
beam_partition,bench_idle_end_ns,267005
beam_partition,bench_idle_start_ns,17005
beam_partition,bench_one_beam_end_ns,741975
beam_partition,bench_one_beam_start_ns,491975
beam_partition,cell_area_um2,639324
beam_partition,core_area_um2,2.39698e+06
beam_partition,die_area_um2,2.39698e+06
beam_partition,excepted_endpoints,0
beam_partition,exceptions,9
beam_partition,hold_slack_ns,0.040723
beam_partition,period_ns,10
beam_partition,power_mw,44.0519
beam_partition,setup_slack_ns,0.648058
beam_partition,synth_cells,23543
beam_partition,timed_endpoints,41365
beam_partition,wire_length_um,2.05434e+06
