name,figure,value
wbm_slice,bench_slice_beats_per_cycle,0.9967
wbm_slice,cell_area_um2,8758.28
wbm_slice,core_area_um2,21178.7
wbm_slice,die_area_um2,21840
wbm_slice,excepted_endpoints,0
wbm_slice,exceptions,2
wbm_slice,hold_slack_ns,0.000857
wbm_slice,period_ns,0.889
wbm_slice,power_mw,33.8184
wbm_slice,setup_slack_ns,-0.011617
wbm_slice,synth_cells,57856
wbm_slice,wire_length_um,413474
