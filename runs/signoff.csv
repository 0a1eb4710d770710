name,figure,value
funchal_tre-base,bench_descriptors_per_kcycle,998
funchal_tre-base,bench_descriptors_per_kcycle_evenly_spaced,999
funchal_tre-base,cell_area_um2,15040.9
funchal_tre-base,core_area_um2,77176
funchal_tre-base,die_area_um2,78508.8
funchal_tre-base,excepted_endpoints,724
funchal_tre-base,exceptions,12
funchal_tre-base,hold_slack_ns,0.010436
funchal_tre-base,max_delays_ns,1.2
funchal_tre-base,period_ns,1.204
funchal_tre-base,power_mw,89.1422
funchal_tre-base,setup_slack_ns,0.047401
funchal_tre-base,synth_cells,73123
funchal_tre-base,timed_endpoints,95966
funchal_tre-base,wire_length_um,1.01909e+06
funchal_tre-eco,bench_descriptors_per_kcycle,998
funchal_tre-eco,bench_descriptors_per_kcycle_evenly_spaced,999
funchal_tre-eco,cell_area_um2,15041.9
funchal_tre-eco,core_area_um2,77176
funchal_tre-eco,die_area_um2,78508.8
funchal_tre-eco,eco_cells_disturbed,0
funchal_tre-eco,excepted_endpoints,724
funchal_tre-eco,exceptions,12
funchal_tre-eco,hold_slack_ns,0.010436
funchal_tre-eco,max_delays_ns,1.2
funchal_tre-eco,period_ns,1.204
funchal_tre-eco,power_mw,89.7134
funchal_tre-eco,setup_slack_ns,0.038508
funchal_tre-eco,synth_cells,73123
funchal_tre-eco,timed_endpoints,95966
funchal_tre-eco,wire_length_um,1.07377e+06
funchal_tre-metal,bench_descriptors_per_kcycle,998
funchal_tre-metal,bench_descriptors_per_kcycle_evenly_spaced,999
funchal_tre-metal,cell_area_um2,15041.9
funchal_tre-metal,core_area_um2,77176
funchal_tre-metal,die_area_um2,78508.8
funchal_tre-metal,excepted_endpoints,724
funchal_tre-metal,exceptions,12
funchal_tre-metal,hold_slack_ns,0.010439
funchal_tre-metal,max_delays_ns,1.2
funchal_tre-metal,period_ns,1.204
funchal_tre-metal,power_mw,89.7139
funchal_tre-metal,setup_slack_ns,0.038746
funchal_tre-metal,synth_cells,73167
funchal_tre-metal,timed_endpoints,95966
funchal_tre-metal,wire_length_um,1.07449e+06
funchal_tre_1ghz,bench_descriptors_per_kcycle,998
funchal_tre_1ghz,bench_descriptors_per_kcycle_evenly_spaced,999
funchal_tre_1ghz,cell_area_um2,15459.1
funchal_tre_1ghz,core_area_um2,77176
funchal_tre_1ghz,die_area_um2,78508.8
funchal_tre_1ghz,excepted_endpoints,724
funchal_tre_1ghz,exceptions,12
funchal_tre_1ghz,hold_slack_ns,0.010072
funchal_tre_1ghz,max_delays_ns,1
funchal_tre_1ghz,period_ns,1
funchal_tre_1ghz,power_mw,107.522
funchal_tre_1ghz,setup_slack_ns,0.016526
funchal_tre_1ghz,synth_cells,75044
funchal_tre_1ghz,timed_endpoints,95966
funchal_tre_1ghz,wire_length_um,1.0319e+06
funchal_tre_e3,bench_descriptors_per_kcycle,998
funchal_tre_e3,bench_descriptors_per_kcycle_evenly_spaced,999
funchal_tre_e3,bench_descriptors_per_kcycle_one_in_eight,984
funchal_tre_e3,cell_area_um2,14476.2
funchal_tre_e3,core_area_um2,59138.2
funchal_tre_e3,die_area_um2,60305.3
funchal_tre_e3,excepted_endpoints,724
funchal_tre_e3,exceptions,12
funchal_tre_e3,hold_slack_ns,0.010658
funchal_tre_e3,max_delays_ns,1.2
funchal_tre_e3,period_ns,1.204
funchal_tre_e3,power_mw,71.4449
funchal_tre_e3,setup_slack_ns,0.043683
funchal_tre_e3,synth_cells,65075
funchal_tre_e3,timed_endpoints,97362
funchal_tre_e3,wire_length_um,1.01683e+06
