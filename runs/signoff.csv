name,figure,value
lmm_stepper,bench_cycles_per_update,1
lmm_stepper,bench_steady_from_ns,127422
lmm_stepper,bench_steady_to_ns,181967
lmm_stepper,cell_area_um2,10727.5
lmm_stepper,core_area_um2,42200.4
lmm_stepper,die_area_um2,43147.5
lmm_stepper,excepted_endpoints,34870
lmm_stepper,exceptions,6
lmm_stepper,hold_slack_ns,0.011477
lmm_stepper,max_delays_ns,27.9333
lmm_stepper,period_ns,1.06667
lmm_stepper,power_mw,62.1925
lmm_stepper,setup_slack_ns,0.036592
lmm_stepper,synth_cells,53467
lmm_stepper,timed_endpoints,86068
lmm_stepper,wire_length_um,373639
lmm_stepper_1067,bench_cycles_per_update,1
lmm_stepper_1067,bench_steady_from_ns,123733
lmm_stepper_1067,bench_steady_to_ns,171729
lmm_stepper_1067,cell_area_um2,10920.1
lmm_stepper_1067,core_area_um2,42200.4
lmm_stepper_1067,die_area_um2,43147.5
lmm_stepper_1067,excepted_endpoints,34870
lmm_stepper_1067,exceptions,6
lmm_stepper_1067,hold_slack_ns,0.011679
lmm_stepper_1067,max_delays_ns,27.675
lmm_stepper_1067,period_ns,0.9375
lmm_stepper_1067,power_mw,70.2325
lmm_stepper_1067,setup_slack_ns,0.040079
lmm_stepper_1067,synth_cells,55488
lmm_stepper_1067,timed_endpoints,86068
lmm_stepper_1067,wire_length_um,400341
lmm_stepper_f60,bench_cycles_per_update,1
lmm_stepper_f60,bench_steady_from_ns,282420
lmm_stepper_f60,bench_steady_to_ns,405189
lmm_stepper_f60,cell_area_um2,11306.7
lmm_stepper_f60,core_area_um2,58974.9
lmm_stepper_f60,die_area_um2,60093.5
lmm_stepper_f60,excepted_endpoints,36080
lmm_stepper_f60,exceptions,6
lmm_stepper_f60,hold_slack_ns,0.013514
lmm_stepper_f60,max_delays_ns,27.9333
lmm_stepper_f60,period_ns,1.06667
lmm_stepper_f60,power_mw,63.9829
lmm_stepper_f60,setup_slack_ns,0.034758
lmm_stepper_f60,synth_cells,56083
lmm_stepper_f60,timed_endpoints,90619
lmm_stepper_f60,wire_length_um,476478
