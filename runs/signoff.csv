name,figure,value
tlr_slice,bench_cycles,36233
tlr_slice,bench_read_beats_per_kcycle,969
tlr_slice,bench_window_end_ns,42779
tlr_slice,bench_window_start_ns,8422
tlr_slice,cell_area_um2,5129.7
tlr_slice,core_area_um2,9890.61
tlr_slice,die_area_um2,10112.3
tlr_slice,excepted_endpoints,0
tlr_slice,exceptions,4
tlr_slice,hold_slack_ns,0.003709
tlr_slice,period_ns,1.25
tlr_slice,power_mw,41.2523
tlr_slice,setup_slack_ns,0.006414
tlr_slice,synth_cells,24848
tlr_slice,timed_endpoints,34168
tlr_slice,wire_length_um,309042
tlr_top,bench_cycles,36233
tlr_top,bench_read_beats_per_kcycle,969
tlr_top,bench_window_end_ns,42779
tlr_top,bench_window_start_ns,8422
tlr_top,cell_area_um2,3167.62
tlr_top,core_area_um2,78490.3
tlr_top,die_area_um2,79097.3
tlr_top,excepted_endpoints,2253
tlr_top,exceptions,11
tlr_top,hold_slack_ns,0.006563
tlr_top,max_delays_ns,1.25
tlr_top,period_ns,1.25
tlr_top,power_mw,203.73
tlr_top,setup_slack_ns,0.111946
tlr_top,synth_cells,18328
tlr_top,timed_endpoints,19219
tlr_top,wire_length_um,281756
