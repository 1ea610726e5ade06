name,figure,value
herse_slice,bench_cycles,16727
herse_slice,bench_power_from_ns,1185
herse_slice,bench_power_to_ns,14682
herse_slice,bench_slice_bist_cycles,2561
herse_slice,cell_area_um2,3321.21
herse_slice,core_area_um2,14730.3
herse_slice,die_area_um2,15267.7
herse_slice,excepted_endpoints,0
herse_slice,exceptions,3
herse_slice,hold_slack_ns,0.009177
herse_slice,period_ns,0.909
herse_slice,power_mw,29.6726
herse_slice,setup_slack_ns,0.002077
herse_slice,synth_cells,23851
herse_slice,timed_endpoints,25669
herse_slice,wire_length_um,133520
herse_top,bench_cycles,1.06212e+06
herse_top,bench_lanes,8
herse_top,bench_noc_resets_on_ar,18
herse_top,bench_noc_resets_on_aw,6
herse_top,bench_noc_resets_on_b,5
herse_top,bench_noc_resets_on_r,35
herse_top,bench_noc_resets_on_w,6
herse_top,bench_null_strobe_beats,0
herse_top,bench_power_from_ns,473975
herse_top,bench_power_to_ns,488868
herse_top,bench_power_window_spill_writes,512
herse_top,bench_power_window_tile_reads,16
herse_top,bench_timestep_cycles,1.05469e+06
herse_top,bench_timestep_cycles_at_16_lanes,527345
herse_top,bench_trailing_spill_cycles,11297
herse_top,cell_area_um2,9304.23
herse_top,core_area_um2,215563
herse_top,die_area_um2,217671
herse_top,excepted_endpoints,35815
herse_top,exceptions,38
herse_top,hold_slack_ns,0.006472
herse_top,max_delays_ns,24.89
herse_top,multicycles,21
herse_top,period_ns,0.909
herse_top,power_mw,279.461
herse_top,setup_slack_ns,0.010659
herse_top,synth_cells,46743
herse_top,timed_endpoints,98934
herse_top,timestep_cycles_at_16_lanes,527346
herse_top,wire_length_um,1.39502e+06
