name,figure,value
lmm_stepper,bench_cycles_per_update,1
lmm_stepper,bench_steady_from_ns,127422
lmm_stepper,bench_steady_to_ns,181967
lmm_stepper,cell_area_um2,10818.1
lmm_stepper,core_area_um2,42200.4
lmm_stepper,die_area_um2,43147.5
lmm_stepper,excepted_endpoints,510
lmm_stepper,exceptions,6
lmm_stepper,hold_slack_ns,0.011892
lmm_stepper,max_delays_ns,27.9333
lmm_stepper,period_ns,1.06667
lmm_stepper,power_mw,61.954
lmm_stepper,setup_slack_ns,0.036265
lmm_stepper,synth_cells,53156
lmm_stepper,timed_endpoints,86068
lmm_stepper,wire_length_um,380582
