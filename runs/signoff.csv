name,figure,value
pasilla_chz,bench_dropped_beats,0
pasilla_chz,bench_frame_cycles,32
pasilla_chz,bench_latency_cycles,134
pasilla_chz,bench_output_beats_per_kilocycle,479
pasilla_chz,cell_area_um2,12689.8
pasilla_chz,core_area_um2,23794.6
pasilla_chz,die_area_um2,25231.6
pasilla_chz,excepted_endpoints,0
pasilla_chz,exceptions,1
pasilla_chz,hold_slack_ns,0.007119
pasilla_chz,period_ns,0.8138
pasilla_chz,power_mw,90.7565
pasilla_chz,setup_slack_ns,0.007266
pasilla_chz,synth_cells,82193
pasilla_chz,timed_endpoints,72259
pasilla_chz,wire_length_um,517399
