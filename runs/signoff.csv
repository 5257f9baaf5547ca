name,figure,value
viperfish_wbm,bench_slice_beats_per_cycle,0.9967
viperfish_wbm,cell_area_um2,2585.02
viperfish_wbm,core_area_um2,144256
viperfish_wbm,die_area_um2,145728
viperfish_wbm,excepted_endpoints,352
viperfish_wbm,exceptions,14
viperfish_wbm,hold_slack_ns,0.007194
viperfish_wbm,max_delays_ns,10.889
viperfish_wbm,period_ns,0.889
viperfish_wbm,power_mw,239.719
viperfish_wbm,setup_slack_ns,-0.256798
viperfish_wbm,synth_cells,12367
viperfish_wbm,timed_endpoints,14606
viperfish_wbm,wire_length_um,677376
wbm_engine,bench_bank_busy_per_cycle,1
wbm_engine,bench_bank_fills_per_cycle,0.4985
wbm_engine,bench_bank_lookups_per_cycle,1
wbm_engine,bench_lookup_round_trip_cycles,6
wbm_engine,cell_area_um2,6544.6
wbm_engine,core_area_um2,31647.3
wbm_engine,die_area_um2,32500
wbm_engine,excepted_endpoints,0
wbm_engine,exceptions,1
wbm_engine,hold_slack_ns,0.000796
wbm_engine,period_ns,0.889
wbm_engine,power_mw,87.1689
wbm_engine,setup_slack_ns,-0.002359
wbm_engine,synth_cells,37909
wbm_engine,timed_endpoints,48833
wbm_engine,wire_length_um,403914
wbm_slice,bench_slice_beats_per_cycle,0.9985
wbm_slice,cell_area_um2,8806.32
wbm_slice,core_area_um2,21558
wbm_slice,die_area_um2,22230
wbm_slice,excepted_endpoints,0
wbm_slice,exceptions,1
wbm_slice,hold_slack_ns,-0.008744
wbm_slice,period_ns,0.889
wbm_slice,power_mw,37.0737
wbm_slice,setup_slack_ns,0.006574
wbm_slice,synth_cells,57729
wbm_slice,timed_endpoints,54778
wbm_slice,wire_length_um,405371
