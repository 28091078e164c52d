name,figure,value
flameback_hdr,bench_cycles,29643
flameback_hdr,bench_iteration_cycles,524
flameback_hdr,bench_lanes,4
flameback_hdr,bench_load_end_ns,24891
flameback_hdr,bench_load_start_ns,174
flameback_hdr,cell_area_um2,11483.1
flameback_hdr,core_area_um2,48142.9
flameback_hdr,die_area_um2,50593.2
flameback_hdr,excepted_endpoints,4466
flameback_hdr,exceptions,20
flameback_hdr,hold_slack_ns,0.007428
flameback_hdr,iteration_overhead_cycles,12
flameback_hdr,max_delays_ns,5.889
flameback_hdr,period_ns,0.889
flameback_hdr,power_mw,31.841
flameback_hdr,setup_slack_ns,0.02363
flameback_hdr,synth_cells,56631
flameback_hdr,timed_endpoints,71636
flameback_hdr,wire_length_um,455664
flameback_hdr-eco,bench_cycles,29643
flameback_hdr-eco,bench_iteration_cycles,524
flameback_hdr-eco,bench_lanes,4
flameback_hdr-eco,bench_load_end_ns,24891
flameback_hdr-eco,bench_load_start_ns,174
flameback_hdr-eco,cell_area_um2,11539.5
flameback_hdr-eco,core_area_um2,48142.9
flameback_hdr-eco,die_area_um2,50593.2
flameback_hdr-eco,excepted_endpoints,4428
flameback_hdr-eco,exceptions,20
flameback_hdr-eco,hold_slack_ns,0.009865
flameback_hdr-eco,iteration_overhead_cycles,12
flameback_hdr-eco,max_delays_ns,5.889
flameback_hdr-eco,period_ns,0.889
flameback_hdr-eco,power_mw,31.6779
flameback_hdr-eco,setup_slack_ns,0.019551
flameback_hdr-eco,synth_cells,57182
flameback_hdr-eco,timed_endpoints,71556
flameback_hdr-eco,wire_length_um,444541
flameback_hdr_l6,bench_cycles,29643
flameback_hdr_l6,bench_iteration_cycles,356
flameback_hdr_l6,bench_lanes,6
flameback_hdr_l6,bench_load_end_ns,24891
flameback_hdr_l6,bench_load_start_ns,174
flameback_hdr_l6,cell_area_um2,16344.9
flameback_hdr_l6,core_area_um2,58165
flameback_hdr_l6,die_area_um2,60855
flameback_hdr_l6,excepted_endpoints,4798
flameback_hdr_l6,exceptions,20
flameback_hdr_l6,hold_slack_ns,0.008257
flameback_hdr_l6,iteration_overhead_cycles,14.6667
flameback_hdr_l6,max_delays_ns,5.889
flameback_hdr_l6,period_ns,0.889
flameback_hdr_l6,power_mw,49.1956
flameback_hdr_l6,setup_slack_ns,0.021294
flameback_hdr_l6,synth_cells,87752
flameback_hdr_l6,timed_endpoints,91137
flameback_hdr_l6,wire_length_um,663934
