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
