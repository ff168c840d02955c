name,figure,value
beam_partition,bench_ensemble_cycles,45035
beam_partition,bench_full_load_end_ns,740615
beam_partition,bench_full_load_start_ns,490615
beam_partition,bench_idle_end_ns,267005
beam_partition,bench_idle_start_ns,17005
beam_partition,bench_one_beam_end_ns,741975
beam_partition,bench_one_beam_start_ns,491975
beam_partition,cell_area_um2,621835
beam_partition,core_area_um2,2.37405e+06
beam_partition,die_area_um2,2.37405e+06
beam_partition,excepted_endpoints,0
beam_partition,exceptions,9
beam_partition,hold_slack_ns,0.086894
beam_partition,period_ns,10
beam_partition,power_mw,39.7823
beam_partition,setup_slack_ns,0.726315
beam_partition,synth_cells,23543
beam_partition,timed_endpoints,41365
beam_partition,wire_length_um,2.19662e+06
escolar_fe,bench_ensemble_cycles,45035
escolar_fe,bench_full_load_end_ns,740615
escolar_fe,bench_full_load_start_ns,490615
escolar_fe,bench_idle_end_ns,267005
escolar_fe,bench_idle_start_ns,17005
escolar_fe,bench_one_beam_end_ns,741975
escolar_fe,bench_one_beam_start_ns,491975
escolar_fe,cell_area_um2,319302
escolar_fe,core_area_um2,1.09341e+07
escolar_fe,die_area_um2,1.10036e+07
escolar_fe,excepted_endpoints,5752
escolar_fe,exceptions,22
escolar_fe,hold_slack_ns,0.040556
escolar_fe,max_delays_ns,10
escolar_fe,period_ns,10
escolar_fe,power_mw,164.406
escolar_fe,setup_slack_ns,1.26139
escolar_fe,synth_cells,8877
escolar_fe,timed_endpoints,23704
escolar_fe,wire_length_um,1.46433e+06
