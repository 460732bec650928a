name,figure,value
hilsa_zb,bench_backtofront_line_cycles,1632
hilsa_zb,bench_idle_end_ns,84186
hilsa_zb,bench_idle_start_ns,40686
hilsa_zb,bench_line_cycles,1448
hilsa_zb,bench_partial_line_cycles,290
hilsa_zb,bench_readout_cycles,480
hilsa_zb,cell_area_um2,937007
hilsa_zb,core_area_um2,4.73353e+06
hilsa_zb,die_area_um2,5.12017e+06
hilsa_zb,excepted_endpoints,1252
hilsa_zb,exceptions,12
hilsa_zb,hold_slack_ns,0.025228
hilsa_zb,max_delays_ns,8.7
hilsa_zb,period_ns,8.7
hilsa_zb,power_mw,50.926
hilsa_zb,setup_slack_ns,0.172744
hilsa_zb,synth_cells,36583
hilsa_zb,timed_endpoints,53304
hilsa_zb,wire_length_um,3.77214e+06
hilsa_zb_b,bench_backtofront_line_cycles,1632
hilsa_zb_b,bench_idle_end_ns,84186
hilsa_zb_b,bench_idle_start_ns,40686
hilsa_zb_b,bench_line_cycles,1448
hilsa_zb_b,bench_partial_line_cycles,290
hilsa_zb_b,bench_readout_cycles,480
hilsa_zb_b,cell_area_um2,962628
hilsa_zb_b,core_area_um2,4.73353e+06
hilsa_zb_b,die_area_um2,5.12017e+06
hilsa_zb_b,excepted_endpoints,1256
hilsa_zb_b,exceptions,12
hilsa_zb_b,hold_slack_ns,0.037962
hilsa_zb_b,max_delays_ns,8.7
hilsa_zb_b,period_ns,8.7
hilsa_zb_b,power_mw,51.9146
hilsa_zb_b,setup_slack_ns,0.331307
hilsa_zb_b,synth_cells,37381
hilsa_zb_b,timed_endpoints,53358
hilsa_zb_b,wire_length_um,3.84305e+06
hilsa_zb_blank,bench_backtofront_line_cycles,1632
hilsa_zb_blank,bench_idle_end_ns,84186
hilsa_zb_blank,bench_idle_start_ns,40686
hilsa_zb_blank,bench_line_cycles,1448
hilsa_zb_blank,bench_partial_line_cycles,290
hilsa_zb_blank,bench_readout_cycles,480
hilsa_zb_blank,cell_area_um2,962628
hilsa_zb_blank,core_area_um2,4.73353e+06
hilsa_zb_blank,die_area_um2,5.12017e+06
hilsa_zb_blank,excepted_endpoints,1260
hilsa_zb_blank,exceptions,16
hilsa_zb_blank,hold_slack_ns,0.038441
hilsa_zb_blank,max_delays_ns,8.7
hilsa_zb_blank,period_ns,8.7
hilsa_zb_blank,power_mw,51.9189
hilsa_zb_blank,setup_slack_ns,0.331307
hilsa_zb_blank,synth_cells,37615
hilsa_zb_blank,timed_endpoints,53388
hilsa_zb_blank,wire_length_um,3.85e+06
hilsa_zb_c,bench_backtofront_line_cycles,1632
hilsa_zb_c,bench_idle_end_ns,84186
hilsa_zb_c,bench_idle_start_ns,40686
hilsa_zb_c,bench_line_cycles,1448
hilsa_zb_c,bench_partial_line_cycles,290
hilsa_zb_c,bench_readout_cycles,480
hilsa_zb_c,cell_area_um2,969432
hilsa_zb_c,core_area_um2,4.73353e+06
hilsa_zb_c,die_area_um2,5.12017e+06
hilsa_zb_c,excepted_endpoints,1264
hilsa_zb_c,exceptions,12
hilsa_zb_c,hold_slack_ns,0.0315
hilsa_zb_c,max_delays_ns,8.7
hilsa_zb_c,period_ns,8.7
hilsa_zb_c,power_mw,52.3339
hilsa_zb_c,setup_slack_ns,0.313501
hilsa_zb_c,synth_cells,37115
hilsa_zb_c,timed_endpoints,53418
hilsa_zb_c,wire_length_um,3.85612e+06
hilsa_zb_eco,bench_backtofront_line_cycles,1632
hilsa_zb_eco,bench_idle_end_ns,84186
hilsa_zb_eco,bench_idle_start_ns,40686
hilsa_zb_eco,bench_line_cycles,1448
hilsa_zb_eco,bench_partial_line_cycles,290
hilsa_zb_eco,bench_readout_cycles,480
hilsa_zb_eco,cell_area_um2,940264
hilsa_zb_eco,core_area_um2,4.73353e+06
hilsa_zb_eco,die_area_um2,5.12017e+06
hilsa_zb_eco,excepted_endpoints,1256
hilsa_zb_eco,exceptions,12
hilsa_zb_eco,hold_slack_ns,0.025233
hilsa_zb_eco,max_delays_ns,8.7
hilsa_zb_eco,period_ns,8.7
hilsa_zb_eco,power_mw,51.0324
hilsa_zb_eco,setup_slack_ns,0.062338
hilsa_zb_eco,synth_cells,37381
hilsa_zb_eco,timed_endpoints,53355
hilsa_zb_eco,wire_length_um,3.79762e+06
